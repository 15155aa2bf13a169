// Madura-UMQ top level
module umq
  import umq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Arrivals
  input  logic        arr_valid,
  output logic        arr_ready,
  input  logic [4:0]  arr_ring,
  input  logic [19:0] arr_source,
  input  logic [31:0] arr_tag,
  input  logic [1:0]  arr_flags,
  input  logic [31:0] arr_handle,

  // Receive requests
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [4:0]  req_ring,
  input  logic [19:0] req_source,
  input  logic        req_any_source,
  input  logic [31:0] req_tag,
  input  logic [31:0] req_tag_mask,
  input  logic [7:0]  req_id,

  // Results
  output logic        res_valid,
  input  logic        res_ready,
  output logic [7:0]  res_id,
  output logic        res_hit,
  output logic [1:0]  res_flags,
  output logic [31:0] res_handle,
  output logic [19:0] res_source,
  output logic [31:0] res_tag,

  // Register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // Resets
  logic reset;
  logic ring_reset;

  umq_reset_sync clk_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (reset)
  );

  umq_reset_sync ring_reset_sync (
    .clk           (ring_clk),
    .reset_n_async (ring_rst_n),
    .reset         (ring_reset)
  );

  // Readies rise at the sixth edge after the synchronized reset ends, when both prefetch
  // queues are full
  logic [2:0] startup_count;
  logic       started;

  assign started = startup_count == 3'd5;

  always_ff @(posedge clk) begin
    if (reset) begin
      startup_count <= '0;
    end else if (!started) begin
      startup_count <= startup_count + 3'd1;
    end
  end

  // Configuration and status
  logic [RINGS-1:0]        ring_enable;
  logic [6:0]              squeeze_threshold;
  logic [RINGS-1:0]        flush_busy;
  logic [6:0]              free_segments;
  logic [6:0]              free_segments_after;
  logic [10:0]             free_slots;
  logic [10:0]             free_slots_after;
  logic [RINGS-1:0][10:0]  ring_count;
  logic [RINGS-1:0]        squeeze_candidate;

  // Append
  logic                    arrival_valid;
  logic [RING_BITS-1:0]    arrival_ring;
  logic [RINGS-1:0]        arrival_select;
  logic [SEGMENT_BITS-1:0] append_tail_segment;
  logic [3:0]              append_tail_offset;
  logic [SEQUENCE_BITS-1:0] append_next_sequence;
  logic                    append_has_segment;
  logic                    append_write;
  logic                    append_link;
  logic [SEGMENT_BITS-1:0] append_new_segment;
  logic                    segment_pop;
  logic [SEGMENT_BITS-1:0] prefetch_segment;
  logic                    slot_pop;
  logic [SLOT_BITS-1:0]    prefetch_slot;
  logic                    stored_valid;
  logic [RING_BITS-1:0]    stored_ring;
  logic [ENTRY_BITS-1:0]   stored_entry;
  logic                    arrival_waiting;
  logic                    arrival_event;
  logic [4:0]              arrival_event_ring;
  logic                    arrival_event_dropped;

  // Segment links and returns
  logic [SCANS-1:0][SEGMENT_BITS-1:0]  slot_link_segment;
  logic [SCANS-1:0][SEGMENT_BITS-1:0]  slot_link_next;
  logic [SCANS-1:0][SEQUENCE_BITS-1:0] slot_link_sequence;
  logic [SEGMENT_BITS-1:0]       look_link_segment;
  logic [SEGMENT_BITS-1:0]       look_link_next;
  logic [SEQUENCE_BITS-1:0]      look_link_sequence;
  logic [SEGMENT_BITS-1:0]       claim_link_segment;
  logic [SEGMENT_BITS-1:0]       claim_link_next;
  logic [SEQUENCE_BITS-1:0]      claim_link_sequence;
  logic                          claim_link_changed;
  logic [SEGMENT_BITS-1:0]       squeeze_link_segment;
  logic [SEGMENT_BITS-1:0]       squeeze_link_next;
  logic [SEQUENCE_BITS-1:0]      squeeze_link_sequence;
  logic [SEGMENT_BITS-1:0]       retire_link_segment;
  logic [SEGMENT_BITS-1:0]       retire_link_next;
  logic [SEQUENCE_BITS-1:0]      retire_link_sequence;
  logic [1:0]                    link_write;
  logic [1:0][SEGMENT_BITS-1:0]  link_write_segment;
  logic [1:0][SEGMENT_BITS-1:0]  link_write_next;
  logic [1:0][SEQUENCE_BITS-1:0] link_write_sequence;
  logic [1:0][RING_BITS-1:0]     link_write_ring;
  logic                          renumber_valid;
  logic [SEQUENCE_BITS-1:0]      renumber_sequence;
  logic [2:0]                    return_valid;
  logic [2:0][SEGMENT_BITS-1:0]  return_segment;

  // Handle slot frees
  logic [1:0]                    slot_free_valid;
  logic [1:0][SLOT_BITS-1:0]     slot_free;

  // Scan
  logic                     request_ready;
  logic [RINGS-1:0]         request_select;
  logic [3:0]               request_tail_offset;
  logic [SEQUENCE_BITS-1:0] request_next_sequence;
  logic [RINGS-1:0]         issue_select;
  logic [SEGMENT_BITS-1:0]  issue_scan_segment;
  logic [POSITION_BITS-1:0] issue_scan_position;
  logic                     issue_has_segment;
  logic [RING_BITS-1:0]     look_ring;
  logic [SEGMENT_BITS-1:0]  look_scan_segment;
  logic [POSITION_BITS-1:0] look_scan_position;
  logic                     look_scan_end;
  logic [SEGMENT_BITS-1:0]  look_tail_segment;
  logic [RING_BITS-1:0]     hit_ring;
  logic [RINGS-1:0]         claim_select;
  logic [SEGMENT_BITS-1:0]  claim_tail_segment;
  logic                     taken_valid;
  logic [RING_BITS-1:0]     taken_ring;
  logic [POSITION_BITS-1:0] taken_position;
  logic                     hit_scan_write;
  logic [SEGMENT_BITS-1:0]  hit_new_scan_segment;
  logic [POSITION_BITS-1:0] hit_new_scan_position;
  logic                     hit_new_scan_end;
  logic [ROW_BITS-1:0]      scan_valid_row;
  logic [BANKS-1:0]         scan_valid_bits;
  logic                     clear_valid;
  logic [ENTRY_BITS-1:0]    clear_entry;
  logic                     bank_read_enable;
  logic [ROW_BITS-1:0]      bank_read_row;
  logic [BANKS-1:0][63:0]   bank_read_data;
  logic [BANKS-1:0][63:0]   row_words;
  logic [ADMITTED-1:0]                   slot_valid;
  logic [ADMITTED-1:0][RING_BITS-1:0]    slot_ring;
  logic [ADMITTED-1:0][SEGMENT_BITS-1:0] slot_first_segment;
  logic                     head_valid;
  logic [RING_BITS-1:0]     head_ring;
  logic [RINGS-1:0]         request_busy;
  logic                     found_valid;
  logic [7:0]               found_id;
  logic                     found_hit;
  match_word_t              found_word;
  logic                     handle_read;
  logic [SLOT_BITS-1:1]     handle_pair;
  logic                     credit_return;
  logic                     result_event;
  logic [4:0]               result_event_ring;
  logic                     result_event_hit;
  logic                     result_event_invalid;

  // Squeeze
  logic                     owner_valid;
  logic [RING_BITS-1:0]     owner_ring;
  logic                     owner_yield;
  logic                     pin_valid;
  logic [SEQUENCE_BITS-1:0] pin_sequence;
  logic [SEGMENT_BITS-1:0]  squeeze_head;
  logic [SEQUENCE_BITS-1:0] squeeze_next_sequence;
  logic [6:0]               squeeze_segments;
  logic [SEGMENT_BITS-1:0]  squeeze_scan_segment;
  logic [POSITION_BITS-1:0] squeeze_scan_position;
  logic                     squeeze_scan_end;
  logic                     squeeze_copy_valid;
  logic [SEGMENT_BITS-1:0]  squeeze_copy_segment;
  logic [POSITION_BITS-1:0] squeeze_copy_position;
  logic [SEGMENT_BITS-1:0]  squeeze_copy_source_segment;
  logic [POSITION_BITS-4:0] squeeze_copy_source_row;
  logic                     squeeze_copy_write;
  logic [SEGMENT_BITS-1:0]  squeeze_new_copy_segment;
  logic [POSITION_BITS-1:0] squeeze_new_copy_position;
  logic [SEGMENT_BITS-1:0]  squeeze_new_copy_source_segment;
  logic [POSITION_BITS-4:0] squeeze_new_copy_source_row;
  logic                     squeeze_unlink;
  logic                     squeeze_scan_write;
  logic [SEGMENT_BITS-1:0]  squeeze_new_scan_segment;
  logic [POSITION_BITS-1:0] squeeze_new_scan_position;
  logic                     squeeze_flush;
  logic [2*SEGMENTS-1:0]    squeeze_valid_select;
  logic [BANKS-1:0]         squeeze_valid_bits;
  logic                     squeeze_clear;
  logic [ROW_BITS-1:0]      squeeze_clear_row;
  logic [BANKS-1:0]         squeeze_clear_mask;
  logic [1:0]               squeeze_set;
  logic [1:0][ROW_BITS-1:0] squeeze_set_row;
  logic [1:0][BANKS-1:0]    squeeze_set_mask;
  logic                     squeeze_read_request;
  logic [ROW_BITS-1:0]      squeeze_read_row;
  logic                     squeeze_priority;
  logic                     squeeze_read_grant;
  logic [BANKS-1:0]              drain_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] drain_row;
  logic [BANKS-1:0][63:0]        drain_data;
  logic [BANKS-1:0]              drain_taken;
  logic                          squeeze_return;
  logic [SEGMENT_BITS-1:0]       squeeze_return_segment;

  // Retire and release
  logic                     retire_valid;
  logic [SEGMENT_BITS-1:0]  retire_segment;
  logic                     release_valid;
  logic [SEGMENT_BITS-1:0]  release_segment;
  logic                     retired_valid;
  logic [RING_BITS-1:0]     retired_ring;
  logic [SEQUENCE_BITS-1:0] retired_sequence;
  logic                     emptied_valid;
  logic [RING_BITS-1:0]     emptied_ring;
  logic [SEQUENCE_BITS-1:0] emptied_sequence;

  // Bank ports
  logic [BANKS-1:0]                entry_write_enable;
  logic [BANKS-1:0][ROW_BITS-1:0]  entry_write_address;
  logic [BANKS-1:0][63:0]          entry_write_data;
  logic [HANDLE_BANKS-1:0]         handle_write_enable;
  logic [ROW_BITS-1:0]             handle_write_address;
  logic [63:0]                     handle_write_data;
  logic [63:0]                     handle_write_mask;
  logic [HANDLE_BANKS-1:0]         handle_read_enable;
  logic [ROW_BITS-1:0]             handle_read_address;
  logic [HANDLE_BANKS-1:0][63:0]   handle_read_data;

  umq_append append (
    .clk                   (clk),
    .reset                 (reset),
    .started               (started),
    .arr_valid             (arr_valid),
    .arr_ready             (arr_ready),
    .arr_ring              (arr_ring),
    .arr_source            (arr_source),
    .arr_tag               (arr_tag),
    .arr_flags             (arr_flags),
    .arr_handle            (arr_handle),
    .ring_enable           (ring_enable),
    .arrival_valid         (arrival_valid),
    .arrival_ring          (arrival_ring),
    .arrival_select        (arrival_select),
    .tail_segment          (append_tail_segment),
    .tail_offset           (append_tail_offset),
    .next_sequence         (append_next_sequence),
    .has_segment           (append_has_segment),
    .append_write          (append_write),
    .append_link           (append_link),
    .append_new_segment    (append_new_segment),
    .segment_pop           (segment_pop),
    .prefetch_segment      (prefetch_segment),
    .free_segments_after   (free_segments_after),
    .link_write            (link_write[0]),
    .link_write_segment    (link_write_segment[0]),
    .link_write_next       (link_write_next[0]),
    .link_write_sequence   (link_write_sequence[0]),
    .slot_pop              (slot_pop),
    .prefetch_slot         (prefetch_slot),
    .free_slots_after      (free_slots_after),
    .stored_valid          (stored_valid),
    .stored_ring           (stored_ring),
    .stored_entry          (stored_entry),
    .arrival_waiting       (arrival_waiting),
    .arrival_event         (arrival_event),
    .arrival_event_ring    (arrival_event_ring),
    .arrival_event_dropped (arrival_event_dropped),
    .drain_valid           (drain_valid),
    .drain_row             (drain_row),
    .drain_data            (drain_data),
    .drain_taken           (drain_taken),
    .entry_write_enable    (entry_write_enable),
    .entry_write_address   (entry_write_address),
    .entry_write_data      (entry_write_data),
    .handle_write_enable   (handle_write_enable),
    .handle_write_address  (handle_write_address),
    .handle_write_data     (handle_write_data),
    .handle_write_mask     (handle_write_mask)
  );

  umq_ring_manager ring_manager (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .append_ring               (arrival_ring),
    .append_select             (arrival_select),
    .append_tail_segment       (append_tail_segment),
    .append_tail_offset        (append_tail_offset),
    .append_next_sequence      (append_next_sequence),
    .append_has_segment        (append_has_segment),
    .append_write              (append_write),
    .append_link               (append_link),
    .append_new_segment        (append_new_segment),
    .arrival_valid             (arrival_valid),
    .stored_valid              (stored_valid),
    .stored_ring               (stored_ring),
    .request_select            (request_select),
    .request_tail_offset       (request_tail_offset),
    .request_next_sequence     (request_next_sequence),
    .issue_select              (issue_select),
    .issue_scan_segment        (issue_scan_segment),
    .issue_scan_position       (issue_scan_position),
    .issue_has_segment         (issue_has_segment),
    .claim_select              (claim_select),
    .claim_tail_segment        (claim_tail_segment),
    .look_ring                 (look_ring),
    .look_scan_segment         (look_scan_segment),
    .look_scan_position        (look_scan_position),
    .look_scan_end             (look_scan_end),
    .look_tail_segment         (look_tail_segment),
    .hit_ring                  (hit_ring),
    .taken_valid               (taken_valid),
    .taken_ring                (taken_ring),
    .taken_position            (taken_position),
    .hit_scan_write            (hit_scan_write),
    .hit_new_scan_segment      (hit_new_scan_segment),
    .hit_new_scan_position     (hit_new_scan_position),
    .hit_new_scan_end          (hit_new_scan_end),
    .squeeze_ring              (owner_ring),
    .squeeze_head              (squeeze_head),
    .squeeze_next_sequence     (squeeze_next_sequence),
    .squeeze_segments          (squeeze_segments),
    .squeeze_scan_segment      (squeeze_scan_segment),
    .squeeze_scan_position     (squeeze_scan_position),
    .squeeze_scan_end          (squeeze_scan_end),
    .squeeze_copy_valid        (squeeze_copy_valid),
    .squeeze_copy_segment      (squeeze_copy_segment),
    .squeeze_copy_position     (squeeze_copy_position),
    .squeeze_copy_source_segment (squeeze_copy_source_segment),
    .squeeze_copy_source_row   (squeeze_copy_source_row),
    .squeeze_unlink            (squeeze_unlink),
    .squeeze_scan_write        (squeeze_scan_write),
    .squeeze_new_scan_segment  (squeeze_new_scan_segment),
    .squeeze_new_scan_position (squeeze_new_scan_position),
    .squeeze_copy_write        (squeeze_copy_write),
    .squeeze_new_copy_segment  (squeeze_new_copy_segment),
    .squeeze_new_copy_position (squeeze_new_copy_position),
    .squeeze_new_copy_source_segment (squeeze_new_copy_source_segment),
    .squeeze_new_copy_source_row (squeeze_new_copy_source_row),
    .squeeze_flush             (squeeze_flush),
    .slot_valid                (slot_valid),
    .slot_ring                 (slot_ring),
    .slot_first_segment        (slot_first_segment),
    .queue_head_valid          (head_valid),
    .queue_head_ring           (head_ring),
    .owner_valid               (owner_valid),
    .owner_ring                (owner_ring),
    .flush_busy                (flush_busy),
    .retire_link_segment       (retire_link_segment),
    .retire_link_next          (retire_link_next),
    .retire_link_sequence      (retire_link_sequence),
    .retire_valid              (retire_valid),
    .retire_segment            (retire_segment),
    .release_valid             (release_valid),
    .release_segment           (release_segment),
    .retired_valid             (retired_valid),
    .retired_ring              (retired_ring),
    .retired_sequence          (retired_sequence),
    .emptied_valid             (emptied_valid),
    .emptied_ring              (emptied_ring),
    .emptied_sequence          (emptied_sequence),
    .ring_count                (ring_count),
    .squeeze_candidate         (squeeze_candidate)
  );

  assign link_write_ring = {owner_ring, arrival_ring};
  assign return_valid = {squeeze_return, release_valid, retire_valid};
  assign return_segment = {squeeze_return_segment, release_segment, retire_segment};

  umq_segment_alloc segment_alloc (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .pop                 (segment_pop),
    .pop_segment         (prefetch_segment),
    .return_valid        (return_valid),
    .return_segment      (return_segment),
    .free_segments       (free_segments),
    .free_after_pop      (free_segments_after),
    .link_write          (link_write),
    .link_write_segment  (link_write_segment),
    .link_write_next     (link_write_next),
    .link_write_sequence (link_write_sequence),
    .link_write_ring     (link_write_ring),
    .renumber_valid      (renumber_valid),
    .renumber_ring       (owner_ring),
    .renumber_sequence   (renumber_sequence),
    .slot_segment        (slot_link_segment),
    .slot_next           (slot_link_next),
    .slot_sequence       (slot_link_sequence),
    .look_segment        (look_link_segment),
    .look_next           (look_link_next),
    .look_sequence       (look_link_sequence),
    .claim_segment       (claim_link_segment),
    .claim_next          (claim_link_next),
    .claim_sequence      (claim_link_sequence),
    .claim_changed       (claim_link_changed),
    .squeeze_segment     (squeeze_link_segment),
    .squeeze_next        (squeeze_link_next),
    .squeeze_sequence    (squeeze_link_sequence),
    .retire_segment      (retire_link_segment),
    .retire_next         (retire_link_next),
    .retire_sequence     (retire_link_sequence)
  );

  umq_slot_alloc slot_alloc (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .pop             (slot_pop),
    .pop_slot        (prefetch_slot),
    .free_valid      (slot_free_valid),
    .free_slot       (slot_free),
    .free_slots      (free_slots),
    .free_after_pop  (free_slots_after)
  );

  umq_valid_map valid_map (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .set_valid          (stored_valid),
    .set_entry          (stored_entry),
    .clear_valid        (clear_valid),
    .clear_entry        (clear_entry),
    .squeeze_clear      (squeeze_clear),
    .squeeze_clear_row  (squeeze_clear_row),
    .squeeze_clear_mask (squeeze_clear_mask),
    .squeeze_set        (squeeze_set),
    .squeeze_set_row    (squeeze_set_row),
    .squeeze_set_mask   (squeeze_set_mask),
    .scan_row           (scan_valid_row),
    .scan_bits          (scan_valid_bits),
    .squeeze_select     (squeeze_valid_select),
    .squeeze_bits       (squeeze_valid_bits)
  );

  // The request queue clears one edge after the synchronized reset rises, so req_ready is
  // masked with the reset to avoid taking a request that the reset then drops.
  assign req_ready = request_ready && !reset;

  umq_scan scan (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .started               (started),
    .req_valid             (req_valid),
    .req_ready             (request_ready),
    .req_ring              (req_ring),
    .req_source            (req_source),
    .req_any_source        (req_any_source),
    .req_tag               (req_tag),
    .req_tag_mask          (req_tag_mask),
    .req_id                (req_id),
    .ring_enable           (ring_enable),
    .request_select        (request_select),
    .request_tail_offset   (request_tail_offset),
    .request_next_sequence (request_next_sequence),
    .issue_select          (issue_select),
    .issue_scan_segment    (issue_scan_segment),
    .issue_scan_position   (issue_scan_position),
    .issue_has_segment     (issue_has_segment),
    .claim_select          (claim_select),
    .claim_tail_segment    (claim_tail_segment),
    .look_ring             (look_ring),
    .look_scan_segment     (look_scan_segment),
    .look_scan_position    (look_scan_position),
    .look_scan_end         (look_scan_end),
    .look_tail_segment     (look_tail_segment),
    .hit_ring              (hit_ring),
    .taken_valid           (taken_valid),
    .taken_ring            (taken_ring),
    .taken_position        (taken_position),
    .hit_scan_write        (hit_scan_write),
    .hit_new_scan_segment  (hit_new_scan_segment),
    .hit_new_scan_position (hit_new_scan_position),
    .hit_new_scan_end      (hit_new_scan_end),
    .renumber_valid        (renumber_valid),
    .renumber_ring         (owner_ring),
    .retired_valid         (retired_valid),
    .retired_ring          (retired_ring),
    .retired_sequence      (retired_sequence),
    .emptied_valid         (emptied_valid),
    .emptied_ring          (emptied_ring),
    .emptied_sequence      (emptied_sequence),
    .claim_link_segment    (claim_link_segment),
    .claim_link_next       (claim_link_next),
    .claim_link_sequence   (claim_link_sequence),
    .claim_link_changed    (claim_link_changed),
    .slot_link_segment     (slot_link_segment),
    .slot_link_next        (slot_link_next),
    .slot_link_sequence    (slot_link_sequence),
    .look_link_segment     (look_link_segment),
    .look_link_next        (look_link_next),
    .look_link_sequence    (look_link_sequence),
    .valid_row             (scan_valid_row),
    .valid_bits            (scan_valid_bits),
    .clear_valid           (clear_valid),
    .clear_entry           (clear_entry),
    .bank_read_enable      (bank_read_enable),
    .bank_read_row         (bank_read_row),
    .bank_read_data        (bank_read_data),
    .row_words             (row_words),
    .squeeze_read_request  (squeeze_read_request),
    .squeeze_read_row      (squeeze_read_row),
    .squeeze_priority      (squeeze_priority),
    .squeeze_read_grant    (squeeze_read_grant),
    .owner_valid           (owner_valid),
    .owner_ring            (owner_ring),
    .owner_yield           (owner_yield),
    .pin_ring              (owner_ring),
    .pin_valid             (pin_valid),
    .pin_sequence          (pin_sequence),
    .slot_valid            (slot_valid),
    .slot_ring             (slot_ring),
    .slot_first_segment    (slot_first_segment),
    .head_valid            (head_valid),
    .head_ring             (head_ring),
    .request_busy          (request_busy),
    .result_valid          (found_valid),
    .result_id             (found_id),
    .result_hit            (found_hit),
    .result_word           (found_word),
    .handle_read           (handle_read),
    .handle_pair           (handle_pair),
    .credit_return         (credit_return),
    .result_event          (result_event),
    .result_event_ring     (result_event_ring),
    .result_event_hit      (result_event_hit),
    .result_event_invalid  (result_event_invalid)
  );

  umq_squeeze squeeze (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .ring_enable            (ring_enable),
    .squeeze_threshold      (squeeze_threshold),
    .free_segments          (free_segments),
    .arrival_waiting        (arrival_waiting),
    .candidate              (squeeze_candidate),
    .flush_busy             (flush_busy),
    .owner_valid            (owner_valid),
    .owner_ring             (owner_ring),
    .owner_yield            (owner_yield),
    .pin_valid              (pin_valid),
    .pin_sequence           (pin_sequence),
    .slot_valid             (slot_valid),
    .slot_ring              (slot_ring),
    .request_busy           (request_busy),
    .head_valid             (head_valid),
    .head_ring              (head_ring),
    .arrival_valid          (arrival_valid),
    .arrival_ring           (arrival_ring),
    .stored_valid           (stored_valid),
    .stored_ring            (stored_ring),
    .record_head            (squeeze_head),
    .record_next_sequence   (squeeze_next_sequence),
    .record_segments        (squeeze_segments),
    .record_scan_segment    (squeeze_scan_segment),
    .record_scan_position   (squeeze_scan_position),
    .record_scan_end        (squeeze_scan_end),
    .record_copy_valid      (squeeze_copy_valid),
    .record_copy_segment    (squeeze_copy_segment),
    .record_copy_position   (squeeze_copy_position),
    .record_copy_source_segment (squeeze_copy_source_segment),
    .record_copy_source_row (squeeze_copy_source_row),
    .unlink                 (squeeze_unlink),
    .scan_write             (squeeze_scan_write),
    .new_scan_segment       (squeeze_new_scan_segment),
    .new_scan_position      (squeeze_new_scan_position),
    .copy_write             (squeeze_copy_write),
    .new_copy_segment       (squeeze_new_copy_segment),
    .new_copy_position      (squeeze_new_copy_position),
    .new_copy_source_segment (squeeze_new_copy_source_segment),
    .new_copy_source_row    (squeeze_new_copy_source_row),
    .flush_done             (squeeze_flush),
    .link_read_segment      (squeeze_link_segment),
    .link_read_next         (squeeze_link_next),
    .link_read_sequence     (squeeze_link_sequence),
    .link_write             (link_write[1]),
    .link_write_segment     (link_write_segment[1]),
    .link_write_next        (link_write_next[1]),
    .link_write_sequence    (link_write_sequence[1]),
    .segment_return         (squeeze_return),
    .segment_return_segment (squeeze_return_segment),
    .renumber_valid         (renumber_valid),
    .renumber_sequence      (renumber_sequence),
    .valid_select           (squeeze_valid_select),
    .valid_bits             (squeeze_valid_bits),
    .valid_clear            (squeeze_clear),
    .valid_clear_row        (squeeze_clear_row),
    .valid_clear_mask       (squeeze_clear_mask),
    .valid_set              (squeeze_set),
    .valid_set_row          (squeeze_set_row),
    .valid_set_mask         (squeeze_set_mask),
    .read_request           (squeeze_read_request),
    .read_row               (squeeze_read_row),
    .read_priority          (squeeze_priority),
    .read_grant             (squeeze_read_grant),
    .row_words              (row_words),
    .drain_valid            (drain_valid),
    .drain_row              (drain_row),
    .drain_data             (drain_data),
    .drain_taken            (drain_taken),
    .slot_free_valid        (slot_free_valid[1]),
    .slot_free              (slot_free[1])
  );

  umq_result result (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .found_valid         (found_valid),
    .found_id            (found_id),
    .found_hit           (found_hit),
    .found_word          (found_word),
    .handle_read         (handle_read),
    .handle_pair         (handle_pair),
    .handle_read_enable  (handle_read_enable),
    .handle_read_address (handle_read_address),
    .handle_read_data    (handle_read_data),
    .slot_free_valid     (slot_free_valid[0]),
    .slot_free           (slot_free[0]),
    .credit_return       (credit_return),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_id              (res_id),
    .res_hit             (res_hit),
    .res_flags           (res_flags),
    .res_handle          (res_handle),
    .res_source          (res_source),
    .res_tag             (res_tag)
  );

  // Register files: eight entry banks and four handle banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : entry_bank
    umq_sram_128x64 sram (
      .clk           (clk),
      .read_enable   (bank_read_enable),
      .read_address  (bank_read_row),
      .read_data     (bank_read_data[bank]),
      .write_enable  (entry_write_enable[bank]),
      .write_address (entry_write_address[bank]),
      .write_data    (entry_write_data[bank]),
      .write_mask    ('1)
    );
  end

  for (genvar bank = 0; bank < HANDLE_BANKS; bank++) begin : handle_bank
    umq_sram_128x64 sram (
      .clk           (clk),
      .read_enable   (handle_read_enable[bank]),
      .read_address  (handle_read_address),
      .read_data     (handle_read_data[bank]),
      .write_enable  (handle_write_enable[bank]),
      .write_address (handle_write_address),
      .write_data    (handle_write_data),
      .write_mask    (handle_write_mask)
    );
  end

  // Configuration, counters and the register ring
  logic        ring_access_request;
  logic        ring_access_write;
  logic [15:0] ring_access_address;
  logic [31:0] ring_access_write_data;
  logic        ring_access_complete;
  logic        ring_access_error;
  logic [31:0] ring_access_read_data;
  logic        clk_side_ready;
  logic        csr_access_valid;
  logic        csr_access_write;
  logic [15:0] csr_access_address;
  logic [31:0] csr_access_write_data;
  logic        csr_access_done;
  logic        csr_access_error;
  logic [31:0] csr_access_read_data;

  umq_csr #(
    .RINGS (RINGS)
  ) csr (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .access_valid          (csr_access_valid),
    .access_write          (csr_access_write),
    .access_address        (csr_access_address),
    .access_write_data     (csr_access_write_data),
    .access_done           (csr_access_done),
    .access_error          (csr_access_error),
    .access_read_data      (csr_access_read_data),
    .ring_enable           (ring_enable),
    .squeeze_threshold     (squeeze_threshold),
    .flush_busy            (flush_busy),
    .free_segments         (free_segments),
    .free_slots            (free_slots),
    .ring_count            (ring_count),
    .arrival_event         (arrival_event),
    .arrival_event_ring    (arrival_event_ring),
    .arrival_event_dropped (arrival_event_dropped),
    .result_event          (result_event),
    .result_event_ring     (result_event_ring),
    .result_event_hit      (result_event_hit),
    .result_event_invalid  (result_event_invalid)
  );

  umq_regring regring (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_request    (ring_access_request),
    .access_write      (ring_access_write),
    .access_address    (ring_access_address),
    .access_write_data (ring_access_write_data),
    .access_complete   (ring_access_complete),
    .access_error      (ring_access_error),
    .access_read_data  (ring_access_read_data),
    .clk_side_ready    (clk_side_ready)
  );

  umq_reg_bridge reg_bridge (
    .ring_clk              (ring_clk),
    .ring_reset            (ring_reset),
    .access_request        (ring_access_request),
    .access_write          (ring_access_write),
    .access_address        (ring_access_address),
    .access_write_data     (ring_access_write_data),
    .access_complete       (ring_access_complete),
    .access_error          (ring_access_error),
    .access_read_data      (ring_access_read_data),
    .clk_side_ready        (clk_side_ready),
    .clk                   (clk),
    .reset                 (reset),
    .csr_access_valid      (csr_access_valid),
    .csr_access_write      (csr_access_write),
    .csr_access_address    (csr_access_address),
    .csr_access_write_data (csr_access_write_data),
    .csr_access_done       (csr_access_done),
    .csr_access_error      (csr_access_error),
    .csr_access_read_data  (csr_access_read_data)
  );

endmodule
