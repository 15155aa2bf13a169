// Transaction-level reference model of the unexpected-message queue
package umq_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_RINGS = 32;
  localparam int HANDLE_SLOTS = 1024;
  localparam int STORE_SEGMENTS = 64;
  localparam int SEGMENT_ENTRIES = 16;

  // Port transactions
  typedef struct packed {
    logic [4:0]  ring;
    logic [19:0] source;
    logic [31:0] tag;
    logic [1:0]  flags;
    logic [31:0] handle;
  } arrival_t;

  typedef struct packed {
    logic [4:0]  ring;
    logic [19:0] source;
    logic        any_source;
    logic [31:0] tag;
    logic [31:0] tag_mask;
    logic [7:0]  id;
  } request_t;

  typedef struct packed {
    logic [7:0]  id;
    logic        hit;
    logic [1:0]  flags;
    logic [31:0] handle;
    logic [19:0] source;
    logic [31:0] tag;
  } result_t;

  function automatic bit request_matches(arrival_t message, request_t request);
    bit source_ok;
    bit tag_ok;
    source_ok = request.any_source || (message.source == request.source);
    tag_ok = ((message.tag ^ request.tag) & request.tag_mask) == 32'h0;
    return source_ok && tag_ok;
  endfunction

  function automatic string result_text(result_t result);
    if (!result.hit) begin
      return $sformatf("id %0d miss", result.id);
    end
    return $sformatf("id %0d hit tag %08h source %05h flags %0d handle %08h",
                     result.id, result.tag, result.source, result.flags, result.handle);
  endfunction

  class umq_ref_model;

    int rings;
    bit enabled [MAX_RINGS];
    arrival_t messages [MAX_RINGS][$];

    // Register counters, 32 bits and wrapping
    bit [31:0] dropped;
    bit [31:0] invalid;
    bit [31:0] ring_arrivals [MAX_RINGS];
    bit [31:0] ring_hits [MAX_RINGS];
    bit [31:0] ring_misses [MAX_RINGS];

    function new(int rings);
      this.rings = rings;
      reset();
    endfunction

    // State after a clk-domain reset
    function void reset();
      dropped = 0;
      invalid = 0;
      for (int ring = 0; ring < MAX_RINGS; ring++) begin
        enabled[ring] = 1'b1;
        messages[ring].delete();
        ring_arrivals[ring] = 0;
        ring_hits[ring] = 0;
        ring_misses[ring] = 0;
      end
    endfunction

    function bit ring_open(int ring);
      return (ring < rings) && enabled[ring];
    endfunction

    function int count(int ring);
      return messages[ring].size();
    endfunction

    function int stored();
      int total = 0;
      for (int ring = 0; ring < MAX_RINGS; ring++) begin
        total += messages[ring].size();
      end
      return total;
    endfunction

    function void append(arrival_t message);
      if (!ring_open(message.ring)) begin
        dropped++;
        return;
      end
      messages[message.ring].push_back(message);
      ring_arrivals[message.ring]++;
    endfunction

    // The oldest stored message of the ring that matches is taken, else a miss
    function result_t take(request_t request);
      result_t result;
      int ring;
      result = '0;
      result.id = request.id;
      ring = request.ring;
      if (!ring_open(ring)) begin
        invalid++;
        return result;
      end
      foreach (messages[ring][position]) begin
        if (request_matches(messages[ring][position], request)) begin
          result.hit = 1'b1;
          result.flags = messages[ring][position].flags;
          result.handle = messages[ring][position].handle;
          result.source = messages[ring][position].source;
          result.tag = messages[ring][position].tag;
          messages[ring].delete(position);
          ring_hits[ring]++;
          return result;
        end
      end
      ring_misses[ring]++;
      return result;
    endfunction

    // A request and an arrival accepted at one edge are taken in that order
    function void accept_edge(bit request_valid, request_t request_in, bit arrival_valid,
                              arrival_t arrival_in, output result_t expected);
      expected = '0;
      if (request_valid) begin
        expected = take(request_in);
      end
      if (arrival_valid) begin
        append(arrival_in);
      end
    endfunction

    // Disabling an enabled ring flushes every message it holds
    function void set_enable(int ring, bit value);
      if (ring >= rings) begin
        return;
      end
      if (enabled[ring] && !value) begin
        messages[ring].delete();
      end
      enabled[ring] = value;
    endfunction

    function void clear_counter(int address);
      int ring;
      ring = address & 8'hff;
      case (address >> 8)
        0: begin
          if (address == 3) dropped = 0;
          if (address == 4) invalid = 0;
        end
        2: ring_arrivals[ring] = 0;
        3: ring_hits[ring] = 0;
        4: ring_misses[ring] = 0;
        default: ;
      endcase
    endfunction

    // Fewest segments that can hold the stored messages
    function int segments_needed();
      int total = 0;
      for (int ring = 0; ring < MAX_RINGS; ring++) begin
        total += (messages[ring].size() + SEGMENT_ENTRIES - 1) / SEGMENT_ENTRIES;
      end
      return total;
    endfunction

  endclass

endpackage
