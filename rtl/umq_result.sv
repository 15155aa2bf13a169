// Result path. The select stage drives the handle read of its hit directly, so the handle
// is picked out of its word in the next cycle and the result goes straight to the port
// register or, while that is held, into a queue. Every request holds a credit from
// admission until its result is taken, so the queue never overflows.
module umq_result
  import umq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // From the select stage
  input  logic                                 found_valid,
  input  logic [7:0]                           found_id,
  input  logic                                 found_hit,
  input  match_word_t                          found_word,
  input  logic                                 handle_read,
  input  logic [SLOT_BITS-1:1]                 handle_pair,

  // Handle store
  output logic [HANDLE_BANKS-1:0]              handle_read_enable,
  output logic [ROW_BITS-1:0]                  handle_read_address,
  input  logic [HANDLE_BANKS-1:0][63:0]        handle_read_data,

  output logic                                 slot_free_valid,
  output logic [SLOT_BITS-1:0]                 slot_free,
  output logic                                 credit_return,

  // Result port
  output logic                                 res_valid,
  input  logic                                 res_ready,
  output logic [7:0]                           res_id,
  output logic                                 res_hit,
  output logic [1:0]                           res_flags,
  output logic [31:0]                          res_handle,
  output logic [19:0]                          res_source,
  output logic [31:0]                          res_tag
);

  localparam int DEPTH = RESULT_CREDITS - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // S5 handle read
  always_comb begin
    for (int bank = 0; bank < HANDLE_BANKS; bank++) begin
      handle_read_enable[bank] = handle_read && handle_pair[2:1] == 2'(bank);
    end
  end

  assign handle_read_address = handle_pair[SLOT_BITS-1:3];

  // S6 handle select
  logic        pick_valid;
  logic [7:0]  pick_id;
  logic        pick_hit;
  match_word_t pick_word;
  logic [63:0] pick_data;
  result_t     incoming;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= found_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (found_valid) begin
      pick_id <= found_id;
      pick_hit <= found_hit;
      pick_word <= found_word;
    end
  end

  assign pick_data = handle_read_data[pick_word.slot[2:1]];

  // The slot is free once its handle has been read
  assign slot_free_valid = pick_valid && pick_hit;
  assign slot_free = pick_word.slot;

  always_comb begin
    incoming = '0;
    incoming.id = pick_id;
    if (pick_hit) begin
      incoming.hit = 1'b1;
      incoming.flags = pick_word.flags;
      incoming.handle = pick_word.slot[0] ? pick_data[63:32] : pick_data[31:0];
      incoming.source = pick_word.source;
      incoming.tag = pick_word.tag;
    end
  end

  // Result queue behind the port register
  result_t                 queue [DEPTH];
  logic                    port_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   queue_count;
  logic                    port_free;
  logic                    from_queue;
  logic                    bypass;
  logic                    enqueue;

  assign credit_return = res_valid && res_ready;
  assign port_free = !port_valid || res_ready;
  assign from_queue = port_free && queue_count != '0;
  assign bypass = port_free && queue_count == '0 && pick_valid;
  assign enqueue = pick_valid && !bypass;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : queue_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = enqueue && write_pointer == POINTER_BITS'(entry);

    umq_clock_gate gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    result_t entry_result;

    always_ff @(posedge entry_clk) begin
      entry_result <= incoming;
    end

    assign queue[entry] = entry_result;
  end

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (enqueue) begin
        write_pointer <= advance(write_pointer);
      end
      if (from_queue) begin
        read_pointer <= advance(read_pointer);
      end
      queue_count <= queue_count + (POINTER_BITS + 1)'(enqueue) - (POINTER_BITS + 1)'(from_queue);
    end
  end

  // Port register
  result_t port;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port <= '0;
    end else if (port_free) begin
      port_valid <= from_queue || bypass;
      if (from_queue) begin
        port <= queue[read_pointer];
      end else if (bypass) begin
        port <= incoming;
      end
    end
  end

  // The port register clears only at the edge after the synchronized reset rises, so
  // res_valid is masked with the reset to keep a result from leaving while we are in reset.
  assign res_valid = port_valid && !reset;
  assign res_id = port.id;
  assign res_hit = port.hit;
  assign res_flags = port.flags;
  assign res_handle = port.handle;
  assign res_source = port.source;
  assign res_tag = port.tag;

endmodule
