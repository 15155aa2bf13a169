// Shared sizes and types of the queue
package umq_pkg;

  // Sizing
  parameter int RINGS = 16;
  parameter int RING_BITS = 5;
  parameter int SEGMENTS = 64;
  parameter int SEGMENT_BITS = 6;
  parameter int ENTRIES = 1024;
  parameter int ENTRY_BITS = 10;
  parameter int SLOTS = 1024;
  parameter int SLOT_BITS = 10;
  parameter int BANKS = 8;
  parameter int HANDLE_BANKS = 4;
  parameter int ROW_BITS = 7;
  parameter int SEQUENCE_BITS = 7;
  parameter int SCAN_CHAINS = 8;

  // Positions and queue depths
  parameter int POSITION_BITS = 11;
  parameter int RESERVE = 3;
  parameter int REQUEST_QUEUE_DEPTH = 4;
  parameter int SCANS = 4;
  parameter int ADMITTED = SCANS + 1;
  parameter int RESULT_CREDITS = 8;

  // Match word, as stored in the entry banks
  typedef struct packed {
    logic [31:0] tag;
    logic [19:0] source;
    logic [1:0]  flags;
    logic [9:0]  slot;
  } match_word_t;

  // Accepted arrival
  typedef struct packed {
    logic [4:0]  ring;
    logic [19:0] source;
    logic [31:0] tag;
    logic [1:0]  flags;
    logic [31:0] handle;
  } arrival_t;

  // Accepted receive request
  typedef struct packed {
    logic [4:0]  ring;
    logic [19:0] source;
    logic        any_source;
    logic [31:0] tag;
    logic [31:0] tag_mask;
    logic [7:0]  id;
  } request_t;

  // Result as presented on the result port
  typedef struct packed {
    logic [7:0]  id;
    logic        hit;
    logic [1:0]  flags;
    logic [31:0] handle;
    logic [19:0] source;
    logic [31:0] tag;
  } result_t;

  // Index of the lowest set bit of up to 64, as a tree of pairs so that its depth is six
  // muxes rather than a chain
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [63:0] found;
    logic [5:0]  index [64];
    found = bits;
    for (int node = 0; node < 64; node++) begin
      index[node] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : (index[2 * node + 1] | 6'(1 << level));
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  // Positions are {sequence, offset} and wrap, so they are ordered as serial numbers
  function automatic logic position_before(input logic [POSITION_BITS-1:0] first,
                                           input logic [POSITION_BITS-1:0] second);
    logic [POSITION_BITS-1:0] difference;
    difference = first - second;
    return difference[POSITION_BITS-1];
  endfunction

endpackage
