// Shared sizes and types of the queue
package umq_pkg;

  // Sizing
  parameter int RINGS = 24;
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

endpackage
