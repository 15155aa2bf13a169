// Register ring node in the ring_clk domain.
// Flits are registered at the pins and tracked four to a frame. A request frame with hop count
// zero is collected into the address and data registers and handed to the bridge as an access,
// and every other frame goes through a four-flit buffer to the output, with the hop count of a
// request decreased by one. The response frame is sent when that buffer is empty, so a frame
// that arrives meanwhile waits in the buffer and follows the response.
module umq_regring (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // Ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Access to the bridge
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_complete,
  input  logic        access_error,
  input  logic [31:0] access_read_data,
  input  logic        clk_side_ready
);

  // Input register
  logic        in_valid;
  logic [15:0] in_data;

  // in_valid resets to 1 so that the tracker leaves its skip state at the fourth edge after
  // reset at the earliest. It must see one idle cycle before it can trust a frame start.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b1;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Frame tracking
  logic       in_skip;
  logic [1:0] in_position;
  logic       in_forward;
  logic       in_take;
  logic       in_flit;
  logic       first_flit;
  logic       later_flit;
  logic       is_request;
  logic       for_this_node;
  logic       response_pending;
  logic       node_free;

  assign in_flit = in_valid & ~in_skip;
  assign first_flit = in_flit & (in_position == 2'd0);
  assign later_flit = in_flit & (in_position != 2'd0);
  assign is_request = ~in_data[15];
  assign for_this_node = is_request & (in_data[11:8] == 4'd0);
  assign node_free = ~access_request & ~response_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_skip <= 1'b1;
      in_position <= 2'd0;
    end else begin
      if (!in_valid) begin
        in_skip <= 1'b0;
      end
      if (in_flit) begin
        in_position <= in_position + 2'd1;
      end else begin
        in_position <= 2'd0;
      end
    end
  end

  // A request for this node that finds the node busy is neither taken nor forwarded
  always_ff @(posedge ring_clk) begin
    if (first_flit) begin
      in_forward <= ~for_this_node;
      in_take <= for_this_node & node_free;
    end
  end

  // Frame taken by this node
  logic take_start;
  logic take_flit;
  logic take_end;

  assign take_start = first_flit & for_this_node & node_free;
  assign take_flit = later_flit & in_take;
  assign take_end = take_flit & (in_position == 2'd3);

  // Access and response state
  logic        refused;
  logic        answered;
  logic        response_error;
  logic        response_last;

  // Error at once while the clk side is not ready
  assign refused = (take_end | access_request) & ~clk_side_ready & ~access_complete;
  assign answered = access_complete | refused;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      access_request <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (take_end & clk_side_ready) begin
        access_request <= 1'b1;
      end else if (answered) begin
        access_request <= 1'b0;
      end
      if (answered) begin
        response_pending <= 1'b1;
      end else if (response_last) begin
        response_pending <= 1'b0;
      end
    end
  end

  // Frame fields, held while the access is up
  always_ff @(posedge ring_clk) begin
    if (take_start) begin
      access_write <= in_data[14];
    end
    if (take_flit & (in_position == 2'd1)) begin
      access_address <= in_data;
    end
    if (take_flit & (in_position == 2'd2)) begin
      access_write_data[31:16] <= in_data;
    end
    if (take_end) begin
      access_write_data[15:0] <= in_data;
    end
    if (refused) begin
      access_write_data <= 32'd0;
    end else if (access_complete) begin
      access_write_data <= access_read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (refused) begin
      response_error <= 1'b1;
    end else if (access_complete) begin
      response_error <= access_error;
    end
  end

  // Forwarding buffer
  logic [15:0] buffer [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        buffer_empty;
  logic        push;
  logic [15:0] push_data;

  assign push = (first_flit & ~for_this_node) | (later_flit & in_forward);
  assign buffer_empty = (write_pointer == read_pointer);

  always_comb begin
    push_data = in_data;
    if (first_flit & is_request) begin
      push_data[11:8] = in_data[11:8] - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (push) begin
      buffer[write_pointer[1:0]] <= push_data;
    end
  end

  // Output
  logic [1:0]  response_position;
  logic        response_start;
  logic        response_send;
  logic        pop;
  logic [15:0] response_flit;

  assign response_start = response_pending & buffer_empty & (response_position == 2'd0);
  assign response_send = response_start | (response_position != 2'd0);
  assign response_last = response_send & (response_position == 2'd3);
  assign pop = ~buffer_empty & ~response_send;

  always_comb begin
    case (response_position)
      2'd0: response_flit = {1'b1, access_write, 1'b0, response_error, 12'd0};
      2'd1: response_flit = access_address;
      2'd2: response_flit = access_write_data[31:16];
      default: response_flit = access_write_data[15:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      response_position <= 2'd0;
      ring_out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (response_send) begin
        response_position <= response_position + 2'd1;
      end
      ring_out_valid <= response_send | pop;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_send) begin
      ring_out_data <= response_flit;
    end else begin
      ring_out_data <= buffer[read_pointer[1:0]];
    end
  end

endmodule
