// Register access bridge between the ring_clk and clk domains.
// One access at a time crosses with a four-phase request/acknowledge pair through two-flop
// synchronizers. The ring node holds address and data while the request is up, and the clk side
// holds the response while the acknowledge is up, so both buses are sampled only when stable.
// A ready level tells the ring side that the clk side is out of reset and takes requests, which
// keeps an access caught by a clk reset from being performed after it.
module umq_reg_bridge (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_complete,
  output logic        access_error,
  output logic [31:0] access_read_data,
  output logic        clk_side_ready,

  // clk side
  input  logic        clk,
  input  logic        reset,
  output logic        csr_access_valid,
  output logic        csr_access_write,
  output logic [15:0] csr_access_address,
  output logic [31:0] csr_access_write_data,
  input  logic        csr_access_done,
  input  logic        csr_access_error,
  input  logic [31:0] csr_access_read_data
);

  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        ready;
  logic        response_error;
  logic [31:0] response_data;

  // Ring side synchronizers
  umq_sync ready_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (ready),
    .sync_out (clk_side_ready)
  );

  umq_sync acknowledge_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  // Ring side request, dropped together with the node's request when ready falls
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (!request) begin
      request <= access_request & clk_side_ready & ~acknowledge_synced;
    end else if (acknowledge_synced | ~clk_side_ready) begin
      request <= 1'b0;
    end
  end

  assign access_complete = request & acknowledge_synced;
  assign access_error = response_error;
  assign access_read_data = response_data;

  // clk side synchronizer
  umq_sync request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (request),
    .sync_out (request_synced)
  );

  // Hold ready low for twelve clk cycles after reset. The ring side can still raise a request
  // up to two ring_clk cycles after ready has fallen, and request_sync takes two more clk cycles
  // to show it. After the shortest reset such a request is then seen as up and refused, instead
  // of being taken as a new access.
  localparam logic [3:0] HOLDOFF_CYCLES = 4'd12;

  logic [3:0] holdoff;
  logic       holdoff_done;
  logic       busy;
  logic       start;

  assign holdoff_done = (holdoff == HOLDOFF_CYCLES);
  assign start = ready & request_synced & ~busy & ~acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff <= 4'd0;
      ready <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      csr_access_valid <= 1'b0;
    end else begin
      if (!holdoff_done) begin
        holdoff <= holdoff + 4'd1;
      end
      if (holdoff_done & ~request_synced) begin
        ready <= 1'b1;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (csr_access_done) begin
        busy <= 1'b0;
      end
      if (csr_access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
      csr_access_valid <= start;
    end
  end

  // Access capture
  always_ff @(posedge clk) begin
    if (start) begin
      csr_access_write <= access_write;
      csr_access_address <= access_address;
      csr_access_write_data <= access_write_data;
    end
  end

  // Response, held until the next access. It has no reset, because the ring side can still
  // see the acknowledge for two ring_clk cycles after a clk reset has cleared it.
  always_ff @(posedge clk) begin
    if (csr_access_done) begin
      response_error <= csr_access_error;
      if (csr_access_error) begin
        response_data <= 32'd0;
      end else if (csr_access_write) begin
        response_data <= csr_access_write_data;
      end else begin
        response_data <= csr_access_read_data;
      end
    end
  end

endmodule
