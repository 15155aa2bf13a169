// Request pipeline. S1 reads the ring record in the cycle after acceptance, so the tail
// snapshot that bounds the scan holds exactly the arrivals accepted before, and the issue
// engine (S2) then admits queued requests in order into four slots and issues one row per
// cycle, which S3 compares in eight lanes and S4 resolves to the oldest valid match. A
// request admitted behind older requests of its ring starts where we expect them to leave
// scan, and S4 sends it back to scan when that guess or the row order turns out wrong.
module umq_scan
  import umq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 started,

  // Request port
  input  logic                                 req_valid,
  output logic                                 req_ready,
  input  logic [4:0]                           req_ring,
  input  logic [19:0]                          req_source,
  input  logic                                 req_any_source,
  input  logic [31:0]                          req_tag,
  input  logic [31:0]                          req_tag_mask,
  input  logic [7:0]                           req_id,

  input  logic [RINGS-1:0]                     ring_enable,

  // Ring record: snapshot, issue and hit ports
  output logic [RINGS-1:0]                     request_select,
  input  logic [3:0]                           request_tail_offset,
  input  logic [SEQUENCE_BITS-1:0]             request_next_sequence,
  output logic [RINGS-1:0]                     issue_select,
  input  logic [SEGMENT_BITS-1:0]              issue_scan_segment,
  input  logic [POSITION_BITS-1:0]             issue_scan_position,
  input  logic                                 issue_has_segment,
  output logic [RINGS-1:0]                     claim_select,
  input  logic [SEGMENT_BITS-1:0]              claim_tail_segment,
  output logic [RING_BITS-1:0]                 look_ring,
  input  logic [SEGMENT_BITS-1:0]              look_scan_segment,
  input  logic [POSITION_BITS-1:0]             look_scan_position,
  input  logic                                 look_scan_end,
  input  logic [SEGMENT_BITS-1:0]              look_tail_segment,
  output logic [RING_BITS-1:0]                 hit_ring,
  output logic                                 taken_valid,
  output logic [RING_BITS-1:0]                 taken_ring,
  output logic [POSITION_BITS-1:0]             taken_position,
  output logic                                 hit_scan_write,
  output logic [SEGMENT_BITS-1:0]              hit_new_scan_segment,
  output logic [POSITION_BITS-1:0]             hit_new_scan_position,
  output logic                                 hit_new_scan_end,

  // Ring starts that move under waiting bounds
  input  logic                                 renumber_valid,
  input  logic [RING_BITS-1:0]                 renumber_ring,
  input  logic                                 retired_valid,
  input  logic [RING_BITS-1:0]                 retired_ring,
  input  logic [SEQUENCE_BITS-1:0]             retired_sequence,
  input  logic                                 emptied_valid,
  input  logic [RING_BITS-1:0]                 emptied_ring,
  input  logic [SEQUENCE_BITS-1:0]             emptied_sequence,

  // Segment links
  output logic [SEGMENT_BITS-1:0]              claim_link_segment,
  input  logic [SEGMENT_BITS-1:0]              claim_link_next,
  input  logic [SEQUENCE_BITS-1:0]             claim_link_sequence,
  input  logic                                 claim_link_changed,
  output logic [SCANS-1:0][SEGMENT_BITS-1:0]   slot_link_segment,
  input  logic [SCANS-1:0][SEGMENT_BITS-1:0]   slot_link_next,
  input  logic [SCANS-1:0][SEQUENCE_BITS-1:0]  slot_link_sequence,
  output logic [SEGMENT_BITS-1:0]              look_link_segment,
  input  logic [SEGMENT_BITS-1:0]              look_link_next,
  input  logic [SEQUENCE_BITS-1:0]             look_link_sequence,

  // Valid map
  output logic [ROW_BITS-1:0]                  valid_row,
  input  logic [BANKS-1:0]                     valid_bits,
  output logic                                 clear_valid,
  output logic [ENTRY_BITS-1:0]                clear_entry,

  // Entry banks
  output logic                                 bank_read_enable,
  output logic [ROW_BITS-1:0]                  bank_read_row,
  input  logic [BANKS-1:0][63:0]               bank_read_data,
  output logic [BANKS-1:0][63:0]               row_words,

  // Squeeze
  input  logic                                 squeeze_read_request,
  input  logic [ROW_BITS-1:0]                  squeeze_read_row,
  input  logic                                 squeeze_priority,
  output logic                                 squeeze_read_grant,
  input  logic                                 owner_valid,
  input  logic [RING_BITS-1:0]                 owner_ring,
  output logic                                 owner_yield,
  input  logic [RING_BITS-1:0]                 pin_ring,
  output logic                                 pin_valid,
  output logic [SEQUENCE_BITS-1:0]             pin_sequence,

  // Interlocks
  output logic [ADMITTED-1:0]                  slot_valid,
  output logic [ADMITTED-1:0][RING_BITS-1:0]   slot_ring,
  output logic [ADMITTED-1:0][SEGMENT_BITS-1:0] slot_first_segment,
  output logic                                 head_valid,
  output logic [RING_BITS-1:0]                 head_ring,
  output logic [RINGS-1:0]                     request_busy,

  // Results
  output logic                                 result_valid,
  output logic [7:0]                           result_id,
  output logic                                 result_hit,
  output match_word_t                          result_word,
  output logic                                 handle_read,
  output logic [SLOT_BITS-1:1]                 handle_pair,
  input  logic                                 credit_return,

  // Counters
  output logic                                 result_event,
  output logic [4:0]                           result_event_ring,
  output logic                                 result_event_hit,
  output logic                                 result_event_invalid
);

  localparam int DEPTH = REQUEST_QUEUE_DEPTH;
  localparam int QUEUE_BITS = $clog2(DEPTH);
  localparam int SLOT_INDEX_BITS = $clog2(SCANS);
  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);

  // Rows are {sequence, half}. Per bound we keep its row, the lanes of that row before it,
  // and the last row that holds anything before it.
  localparam int ROW_NUMBER_BITS = POSITION_BITS - 3;

  function automatic logic [BANKS-1:0] row_mask(input logic [ROW_NUMBER_BITS-1:0] row,
                                                input logic [ROW_NUMBER_BITS-1:0] bound_row,
                                                input logic [BANKS-1:0] bound_mask);
    return (row == bound_row) ? bound_mask : '1;
  endfunction

  function automatic logic row_before(input logic [ROW_NUMBER_BITS-1:0] first,
                                      input logic [ROW_NUMBER_BITS-1:0] second);
    logic [ROW_NUMBER_BITS-1:0] difference;
    difference = first - second;
    return difference[ROW_NUMBER_BITS-1];
  endfunction

  function automatic logic row_final(input logic [ROW_NUMBER_BITS-1:0] row,
                                     input logic [ROW_NUMBER_BITS-1:0] last_row);
    logic [ROW_NUMBER_BITS-1:0] difference;
    difference = row - last_row;
    return !difference[ROW_NUMBER_BITS-1];
  endfunction

  // S0 port register, with the ring also decoded to one-hot for the record reads
  logic             request_valid;
  request_t         request;
  logic             accept;
  logic [RINGS-1:0] port_select;

  assign accept = req_valid && req_ready;

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      port_select[ring] = req_ring == RING_BITS'(ring);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request <= '{ring: req_ring, source: req_source, any_source: req_any_source, tag: req_tag,
                   tag_mask: req_tag_mask, id: req_id};
      request_select <= port_select;
    end
  end

  // S1 tail snapshot
  logic                     request_usable;
  logic [POSITION_BITS-1:0] request_bound;

  assign request_usable = (request_select & ring_enable) != '0;

  assign request_bound = (request_tail_offset == '0) ? {request_next_sequence, 4'd0}
                                                     : {request_next_sequence - 1'b1, request_tail_offset};

  // Request queue, head in entry 0, so admission starts from registers
  request_t                 queue_request [DEPTH];
  logic [RINGS-1:0]         queue_select  [DEPTH];
  logic [POSITION_BITS-1:0] queue_bound   [DEPTH];
  logic                     queue_invalid [DEPTH];
  logic [POSITION_BITS-1:0] queue_moved   [DEPTH];
  logic                     queue_move    [DEPTH];
  logic [QUEUE_BITS:0]      queue_count;
  logic [QUEUE_BITS:0]      queue_count_next;
  logic [QUEUE_BITS:0]      push_entry;
  logic                     admit;

  assign push_entry = queue_count - (QUEUE_BITS + 1)'(admit);

  // Waiting bounds follow their ring, so that none falls behind its head. An unlink takes
  // them one sequence down, because the squeeze stops before the oldest of them. A bound left
  // behind by a retirement or by the ring emptying is raised, which changes no result since
  // such a request can only miss. The events arrive one cycle late, and the request pushed
  // meanwhile has already read the new record, so the push path is left alone.
  logic [POSITION_BITS-1:0] retired_start;
  logic [POSITION_BITS-1:0] emptied_start;

  assign retired_start = {retired_sequence, 4'd0};
  assign emptied_start = {emptied_sequence, 4'd0};

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [RING_BITS-1:0] ring;
      ring = queue_request[entry].ring;
      queue_move[entry] = 1'b1;
      queue_moved[entry] = queue_bound[entry];
      if (renumber_valid && ring == renumber_ring) begin
        queue_moved[entry] = queue_bound[entry] - POSITION_BITS'(16);
      end else if (retired_valid && ring == retired_ring && position_before(queue_bound[entry], retired_start)) begin
        queue_moved[entry] = retired_start;
      end else if (emptied_valid && ring == emptied_ring) begin
        queue_moved[entry] = emptied_start;
      end else begin
        queue_move[entry] = 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : queue_entry
    logic shift_here;
    logic push_here;
    logic move_here;
    logic entry_clk;

    assign shift_here = admit && (QUEUE_BITS + 1)'(entry + 1) < queue_count;
    assign push_here = request_valid && push_entry == (QUEUE_BITS + 1)'(entry);
    assign move_here = queue_move[entry];

    umq_clock_gate gate (
      .clk         (clk),
      .enable      (shift_here || push_here || move_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    request_t                 entry_request;
    logic [RINGS-1:0]         entry_select;
    logic [POSITION_BITS-1:0] entry_bound;
    logic                     entry_invalid;

    if (entry < DEPTH - 1) begin : shifted
      always_ff @(posedge entry_clk) begin
        if (shift_here) begin
          entry_request <= queue_request[entry + 1];
          entry_select <= queue_select[entry + 1];
          entry_bound <= queue_moved[entry + 1];
          entry_invalid <= queue_invalid[entry + 1];
        end else if (push_here) begin
          entry_request <= request;
          entry_select <= request_select;
          entry_bound <= request_bound;
          entry_invalid <= !request_usable;
        end else begin
          entry_bound <= queue_moved[entry];
        end
      end
    end else begin : last
      always_ff @(posedge entry_clk) begin
        if (push_here) begin
          entry_request <= request;
          entry_select <= request_select;
          entry_bound <= request_bound;
          entry_invalid <= !request_usable;
        end else begin
          entry_bound <= queue_moved[entry];
        end
      end
    end

    assign queue_request[entry] = entry_request;
    assign queue_select[entry] = entry_select;
    assign queue_bound[entry] = entry_bound;
    assign queue_invalid[entry] = entry_invalid;
  end

  assign queue_count_next = queue_count + (QUEUE_BITS + 1)'(request_valid) - (QUEUE_BITS + 1)'(admit);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      req_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      req_ready <= started && (queue_count_next + (QUEUE_BITS + 1)'(accept) <= (QUEUE_BITS + 1)'(DEPTH - 1));
    end
  end

  request_t                 head;
  logic [POSITION_BITS-1:0] head_bound;
  logic                     head_invalid;

  assign head = queue_request[0];
  assign head_bound = queue_bound[0];
  assign head_invalid = queue_invalid[0];
  assign head_valid = queue_count != '0;
  assign head_ring = head.ring;

  // Oldest waiting bound of the ring under squeeze
  always_comb begin
    pin_valid = 1'b0;
    pin_sequence = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if ((QUEUE_BITS + 1)'(entry) < queue_count && !queue_invalid[entry]
          && queue_request[entry].ring == pin_ring) begin
        pin_valid = 1'b1;
        pin_sequence = queue_bound[entry][POSITION_BITS-1:4];
      end
    end
  end

  // Scan slots. Each holds its request, its next row (the first) or the last row it issued,
  // and how far it has got.
  request_t [SCANS-1:0]                   slot_request;
  logic [SCANS-1:0][POSITION_BITS-1:0]    slot_bound;
  logic [SCANS-1:0]                       slot_invalid;
  logic [SCANS-1:0]                       slot_held;
  logic [SCANS-1:0]                       slot_pending;
  logic [SCANS-1:0]                       slot_first;
  logic [SCANS-1:0]                       slot_started;
  logic [SCANS-1:0]                       slot_predicted;
  logic [SCANS-1:0]                       slot_empty;
  logic [SCANS-1:0][SEGMENT_BITS-1:0]     slot_start;
  logic [SCANS-1:0][SEGMENT_BITS-1:0]     slot_segment;
  logic [SCANS-1:0][POSITION_BITS-1:0]    slot_position;
  logic [SCANS-1:0][BANKS-1:0]            slot_mask;
  logic [SCANS-1:0]                       slot_final;
  logic [SCANS-1:0][ROW_NUMBER_BITS-1:0]  slot_bound_row;
  logic [SCANS-1:0][BANKS-1:0]            slot_bound_mask;
  logic [SCANS-1:0][ROW_NUMBER_BITS-1:0]  slot_last_row;
  logic [SCANS-1:0][SEGMENT_BITS-1:0]     slot_next_segment;
  logic [SCANS-1:0][SEQUENCE_BITS-1:0]    slot_next_sequence;
  logic [SCANS-1:0][POSITION_BITS-1:0]    slot_claim_position;
  logic [SCANS-1:0]                       slot_successor_valid;
  logic [SCANS-1:0][SEGMENT_BITS-1:0]     slot_successor_segment;
  logic [SCANS-1:0][POSITION_BITS-1:0]    slot_successor_position;
  logic [SCANS-1:0][POSITION_BITS-1:0]    slot_done;
  logic [SCANS-1:0][SCANS-1:0]            older;

  // S4 outcome, which cancels rows issued in the same cycle, and the S4 view of its ring
  logic [SEGMENT_BITS-1:0]  hit_scan_segment;
  logic [POSITION_BITS-1:0] hit_scan_position;
  logic                     hit_scan_end;
  logic                     select_in_tail;
  logic [SEGMENT_BITS-1:0]  hit_link_next;
  logic [SEQUENCE_BITS-1:0] hit_link_sequence;
  logic                       finish;
  logic                       replay;
  logic                       cancel;
  logic [SLOT_INDEX_BITS-1:0] select_slot;

  // Admission register between the queue head and the slots
  logic                     entry_valid;
  request_t                 entry_request;
  logic [RINGS-1:0]         entry_select;
  logic [POSITION_BITS-1:0] entry_bound;
  logic                     entry_invalid;
  logic                     entry_predicted;
  logic                     entry_empty;
  logic [SEGMENT_BITS-1:0]  entry_segment;
  logic [POSITION_BITS-1:0] entry_claim;
  logic [POSITION_BITS-1:0] entry_position;
  logic [BANKS-1:0]         entry_mask;
  logic                     entry_final;
  logic [ROW_NUMBER_BITS-1:0] entry_bound_row;
  logic [BANKS-1:0]         entry_bound_mask;
  logic [ROW_NUMBER_BITS-1:0] entry_last_row;

  logic [CREDIT_BITS-1:0]     credits;
  logic                       head_blocked;
  logic                       slot_free;
  logic [SLOT_INDEX_BITS-1:0] free_slot;
  logic                       admit_slot_move;
  logic                       take;

  assign issue_select = queue_select[0];
  assign head_blocked = owner_valid && owner_ring == head.ring && !head_invalid;
  assign owner_yield = head_valid && head_blocked;

  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int slot = SCANS - 1; slot >= 0; slot--) begin
      if (!slot_held[slot]) begin
        slot_free = 1'b1;
        free_slot = SLOT_INDEX_BITS'(slot);
      end
    end
  end

  logic claim_waits;

  assign admit_slot_move = entry_valid && slot_free;
  assign take = head_valid && credits != '0 && !head_blocked && (!entry_valid || admit_slot_move)
                && !claim_waits;
  assign admit = take;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(RESULT_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(take) + CREDIT_BITS'(credit_return);
    end
  end

  // Expected start: the youngest request of the ring still waiting for its first row's
  // outcome is taken to match its own claim, so this one claims the next place. The place
  // after a claim is found while the claiming request sits in the admission register. A
  // request marked invalid takes no guess, so that S4 finishes it on its empty first row and
  // never sends it back to scan.
  logic                       entry_successor_valid;
  logic [SEGMENT_BITS-1:0]    entry_successor_segment;
  logic [POSITION_BITS-1:0]   entry_successor_position;
  logic [SEGMENT_BITS-1:0]    entry_link_next;
  logic [SEQUENCE_BITS-1:0]   entry_link_sequence;
  logic                       entry_link_current;
  logic                       entry_wraps;
  logic [SEGMENT_BITS-1:0]    entry_following_segment;
  logic [POSITION_BITS-1:0]   entry_following_position;
  logic [SCANS-1:0]           claim_candidates;
  logic                       claim_valid;
  logic [SLOT_INDEX_BITS-1:0] claim_slot;
  logic [POSITION_BITS-1:0]   successor_position;
  logic [SEGMENT_BITS-1:0]    successor_segment;
  logic                       predicted;
  logic [POSITION_BITS-1:0]   start_position;
  logic [SEGMENT_BITS-1:0]    start_segment;
  logic                       admit_empty;
  logic [POSITION_BITS-1:0]   admit_position;
  logic [BANKS-1:0]           admit_mask;
  logic                       admit_final;
  logic                       entry_claims;

  // A claim on the last place of the tail segment has no successor yet
  assign claim_select = entry_select;
  assign claim_link_segment = entry_segment;
  assign entry_wraps = entry_claim[3:0] == 4'hF;
  assign entry_successor_valid = !(entry_wraps && entry_segment == claim_tail_segment);

  // Successor as the slot keeps it, from the link read in this cycle
  always_comb begin
    entry_successor_position = entry_claim + 1'b1;
    entry_successor_segment = entry_segment;
    if (entry_wraps) begin
      entry_successor_position = {claim_link_sequence, 4'd0};
      entry_successor_segment = claim_link_next;
    end
  end

  // The next request claims from a copy of the link taken at the last edge, because the
  // link table read is too slow for the admission path. The copy is stale after the segment
  // changes or its link is written or renumbered, and then a claim that wraps holds the
  // next request of the ring for one cycle.
  always_ff @(posedge clk) begin
    entry_link_next <= claim_link_next;
    entry_link_sequence <= claim_link_sequence;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_link_current <= 1'b0;
    end else begin
      entry_link_current <= !claim_link_changed && (!take || start_segment == entry_segment);
    end
  end

  always_comb begin
    entry_following_position = entry_claim + 1'b1;
    entry_following_segment = entry_segment;
    if (entry_wraps) begin
      entry_following_position = {entry_link_sequence, 4'd0};
      entry_following_segment = entry_link_next;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SCANS; slot++) begin
      claim_candidates[slot] = slot_held[slot] && !slot_empty[slot] && !slot_started[slot]
                               && slot_request[slot].ring == head.ring;
    end
    claim_slot = '0;
    for (int slot = 0; slot < SCANS; slot++) begin
      logic youngest;
      youngest = claim_candidates[slot];
      for (int other = 0; other < SCANS; other++) begin
        if (other != slot && claim_candidates[other] && older[slot][other]) begin
          youngest = 1'b0;
        end
      end
      if (youngest) begin
        claim_slot = SLOT_INDEX_BITS'(slot);
      end
    end
  end

  // The request in the admission register is younger than every slot
  assign entry_claims = entry_valid && !entry_empty && entry_request.ring == head.ring;
  assign claim_waits = entry_claims && entry_wraps && entry_successor_valid && !entry_link_current;
  assign claim_valid = entry_claims ? entry_successor_valid
                                    : (claim_candidates != '0 && slot_successor_valid[claim_slot]);
  assign successor_position = entry_claims ? entry_following_position : slot_successor_position[claim_slot];
  assign successor_segment = entry_claims ? entry_following_segment : slot_successor_segment[claim_slot];

  // Both starts are checked against the bound in parallel with the choice between them
  logic                       scan_empty;
  logic                       successor_empty;
  logic [BANKS-1:0]           scan_mask;
  logic [BANKS-1:0]           successor_mask;
  logic                       scan_final;
  logic                       successor_final;
  logic [POSITION_BITS-1:0]   scan_row_position;
  logic [POSITION_BITS-1:0]   successor_row_position;

  logic [ROW_NUMBER_BITS-1:0] head_bound_row;
  logic [BANKS-1:0]           head_bound_mask;
  logic [ROW_NUMBER_BITS-1:0] head_last_row;

  assign head_bound_row = head_bound[POSITION_BITS-1:3];
  assign head_bound_mask = (BANKS'(1) << head_bound[2:0]) - BANKS'(1);
  assign head_last_row = head_bound_row - ROW_NUMBER_BITS'(head_bound[2:0] == '0);

  assign scan_row_position = {issue_scan_position[POSITION_BITS-1:3], 3'd0};
  assign successor_row_position = {successor_position[POSITION_BITS-1:3], 3'd0};
  assign scan_empty = !issue_has_segment || !position_before(issue_scan_position, head_bound);
  assign successor_empty = !position_before(successor_position, head_bound);
  assign scan_mask = row_mask(issue_scan_position[POSITION_BITS-1:3], head_bound_row, head_bound_mask);
  assign successor_mask = row_mask(successor_position[POSITION_BITS-1:3], head_bound_row, head_bound_mask);
  assign scan_final = row_final(issue_scan_position[POSITION_BITS-1:3], head_last_row);
  assign successor_final = row_final(successor_position[POSITION_BITS-1:3], head_last_row);

  assign predicted = claim_valid && position_before(issue_scan_position, successor_position);
  assign start_position = predicted ? successor_position : issue_scan_position;
  assign start_segment = predicted ? successor_segment : issue_scan_segment;
  assign admit_empty = head_invalid || (predicted ? successor_empty : scan_empty);
  assign admit_position = predicted ? successor_row_position : scan_row_position;
  assign admit_mask = admit_empty ? '0 : (predicted ? successor_mask : scan_mask);
  assign admit_final = admit_empty || (predicted ? successor_final : scan_final);

  logic entry_clk;

  umq_clock_gate entry_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_request <= head;
    entry_select <= issue_select;
    entry_bound <= head_bound;
    entry_invalid <= head_invalid;
    entry_predicted <= predicted && !head_invalid;
    entry_empty <= admit_empty;
    entry_segment <= start_segment;
    entry_claim <= start_position;
    entry_position <= admit_position;
    entry_mask <= admit_mask;
    entry_final <= admit_final;
    entry_bound_row <= head_bound_row;
    entry_bound_mask <= head_bound_mask;
    entry_last_row <= head_last_row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= take || (entry_valid && !admit_slot_move);
    end
  end

  // Row issue. First rows go ahead of further rows, so that requests that hit at once use
  // one read each, and among each kind the oldest request goes first. A first row waits
  // until every older request of its ring that is known to scan on has read that row, and
  // while an older request of its ring still has a guessed first row to issue. That guess
  // can fail and send the older request back to earlier rows, so our row must follow its
  // first row through S4, where the outcome becomes known.
  logic                       from_slot;
  logic [SLOT_INDEX_BITS-1:0] pick_slot;
  logic [SCANS-1:0]           pick_onehot;
  logic [SCANS-1:0]           candidate_onehot;
  logic [SCANS-1:0]           first_ready;
  logic [SCANS-1:0]           further_ready;
  logic [SCANS-1:0]           pick_set;
  logic                       entry_ready;
  logic                       candidate_valid;
  logic [SLOT_INDEX_BITS-1:0] candidate_slot;
  logic [RING_BITS-1:0]       candidate_ring;
  logic [SEGMENT_BITS-1:0]    candidate_segment;
  logic [POSITION_BITS-1:0]   candidate_position;
  logic [BANKS-1:0]           candidate_mask;
  logic                       candidate_final;
  logic                       candidate_empty;
  logic                       candidate_predicted;
  logic [POSITION_BITS-1:0]   candidate_claim;
  logic                       scan_wants;
  logic                       issue;
  logic                       kill_issue;

  // Issued and first rows are whole rows, so their row numbers are compared
  always_comb begin
    for (int slot = 0; slot < SCANS; slot++) begin
      logic behind;
      behind = 1'b0;
      for (int other = 0; other < SCANS; other++) begin
        if (other != slot && slot_pending[other] && older[other][slot]
            && slot_request[other].ring == slot_request[slot].ring
            && ((slot_started[other]
                 && row_before(slot_position[other][POSITION_BITS-1:3], slot_position[slot][POSITION_BITS-1:3]))
                || (slot_first[other] && slot_predicted[other]))) begin
          behind = 1'b1;
        end
      end
      first_ready[slot] = slot_pending[slot] && slot_first[slot] && (slot_empty[slot] || !behind);
      further_ready[slot] = slot_pending[slot] && !slot_first[slot];
    end
  end

  always_comb begin
    logic behind;
    behind = 1'b0;
    for (int other = 0; other < SCANS; other++) begin
      if (slot_pending[other] && slot_request[other].ring == entry_request.ring
          && ((slot_started[other]
               && row_before(slot_position[other][POSITION_BITS-1:3], entry_position[POSITION_BITS-1:3]))
              || (slot_first[other] && slot_predicted[other]))) begin
        behind = 1'b1;
      end
    end
    entry_ready = admit_slot_move && (entry_empty || !behind);
  end

  assign pick_set = (first_ready != '0) ? first_ready : further_ready;
  assign from_slot = (first_ready != '0) || (!entry_ready && further_ready != '0);

  always_comb begin
    pick_slot = '0;
    for (int slot = 0; slot < SCANS; slot++) begin
      pick_onehot[slot] = pick_set[slot];
      for (int other = 0; other < SCANS; other++) begin
        if (other != slot && pick_set[other] && older[other][slot]) begin
          pick_onehot[slot] = 1'b0;
        end
      end
      if (pick_onehot[slot]) begin
        pick_slot = SLOT_INDEX_BITS'(slot);
      end
    end
  end

  // A slot's row is its first row, or the one after the row it issued last. Every slot
  // holds the link of its segment, read in the cycle before it is needed.
  logic [SEGMENT_BITS-1:0]  slot_row_segment  [SCANS];
  logic [POSITION_BITS-1:0] slot_row_position [SCANS];
  logic [BANKS-1:0]         slot_row_mask     [SCANS];
  logic                     slot_row_final    [SCANS];

  always_comb begin
    for (int slot = 0; slot < SCANS; slot++) begin
      slot_row_segment[slot] = slot_segment[slot];
      slot_row_position[slot] = slot_position[slot];
      slot_row_mask[slot] = slot_mask[slot];
      slot_row_final[slot] = slot_final[slot];
      if (!slot_first[slot]) begin
        if (slot_position[slot][3]) begin
          slot_row_segment[slot] = slot_next_segment[slot];
          slot_row_position[slot] = {slot_next_sequence[slot], 4'd0};
        end else begin
          slot_row_position[slot] = slot_position[slot] + POSITION_BITS'(BANKS);
        end
        slot_row_mask[slot] = row_mask(slot_row_position[slot][POSITION_BITS-1:3], slot_bound_row[slot],
                                       slot_bound_mask[slot]);
        slot_row_final[slot] = row_final(slot_row_position[slot][POSITION_BITS-1:3], slot_last_row[slot]);
      end
    end
  end

  // The picked slot is one-hot, so its row is selected with an AND-OR
  always_comb begin
    if (from_slot) begin
      candidate_slot = pick_slot;
      candidate_ring = '0;
      candidate_segment = '0;
      candidate_position = '0;
      candidate_mask = '0;
      candidate_final = 1'b0;
      candidate_empty = 1'b0;
      candidate_predicted = 1'b0;
      candidate_claim = '0;
      for (int slot = 0; slot < SCANS; slot++) begin
        if (pick_onehot[slot]) begin
          candidate_ring = candidate_ring | slot_request[slot].ring;
          candidate_segment = candidate_segment | slot_row_segment[slot];
          candidate_position = candidate_position | slot_row_position[slot];
          candidate_mask = candidate_mask | slot_row_mask[slot];
          candidate_final = candidate_final | slot_row_final[slot];
          candidate_empty = candidate_empty | slot_empty[slot];
          candidate_predicted = candidate_predicted | slot_predicted[slot];
          candidate_claim = candidate_claim | slot_claim_position[slot];
        end
      end
    end else begin
      candidate_slot = free_slot;
      candidate_ring = entry_request.ring;
      candidate_segment = entry_segment;
      candidate_position = entry_position;
      candidate_mask = entry_mask;
      candidate_final = entry_final;
      candidate_empty = entry_empty;
      candidate_predicted = entry_predicted;
      candidate_claim = entry_claim;
    end
  end

  assign candidate_valid = from_slot || entry_ready;

  // The squeeze takes a read slot that the scan leaves free, or its turn when it has one
  assign scan_wants = (first_ready != '0) || (further_ready != '0) || admit_slot_move;
  assign squeeze_read_grant = squeeze_read_request && (!scan_wants || squeeze_priority);
  assign issue = candidate_valid && !squeeze_read_grant;
  assign kill_issue = cancel && from_slot && pick_slot == select_slot;

  always_comb begin
    candidate_onehot = '0;
    for (int slot = 0; slot < SCANS; slot++) begin
      candidate_onehot[slot] = from_slot ? pick_onehot[slot] : free_slot == SLOT_INDEX_BITS'(slot);
    end
  end

  // Restart from scan after a wrong guess
  logic [POSITION_BITS-1:0] select_end;
  logic [POSITION_BITS-1:0] restart_position;
  logic [BANKS-1:0]         restart_mask;
  logic                     restart_final;
  logic                     processed;

  assign restart_position = {hit_scan_position[POSITION_BITS-1:3], 3'd0};
  assign restart_mask = row_mask(hit_scan_position[POSITION_BITS-1:3], slot_bound_row[select_slot],
                                 slot_bound_mask[select_slot]);
  assign restart_final = row_final(hit_scan_position[POSITION_BITS-1:3], slot_last_row[select_slot]);

  // Slot state
  for (genvar slot = 0; slot < SCANS; slot++) begin : scan_slot
    logic admit_here;
    logic issue_here;
    logic finish_here;
    logic replay_here;
    logic processed_here;
    logic static_clk;

    assign admit_here = admit_slot_move && free_slot == SLOT_INDEX_BITS'(slot);
    assign issue_here = issue && candidate_onehot[slot] && !(cancel && select_slot == SLOT_INDEX_BITS'(slot));
    assign finish_here = finish && select_slot == SLOT_INDEX_BITS'(slot);
    assign replay_here = replay && select_slot == SLOT_INDEX_BITS'(slot);
    assign processed_here = processed && select_slot == SLOT_INDEX_BITS'(slot);

    umq_clock_gate gate (
      .clk         (clk),
      .enable      (admit_here),
      .test_enable (scan_en),
      .gated_clk   (static_clk)
    );

    request_t                   held_request;
    logic [POSITION_BITS-1:0]   held_bound;
    logic                       held_invalid;
    logic [ROW_NUMBER_BITS-1:0] held_bound_row;
    logic [BANKS-1:0]           held_bound_mask;
    logic [ROW_NUMBER_BITS-1:0] held_last_row;

    always_ff @(posedge static_clk) begin
      held_request <= entry_request;
      held_bound <= entry_bound;
      held_invalid <= entry_invalid;
      held_bound_row <= entry_bound_row;
      held_bound_mask <= entry_bound_mask;
      held_last_row <= entry_last_row;
    end

    assign slot_request[slot] = held_request;
    assign slot_bound[slot] = held_bound;
    assign slot_invalid[slot] = held_invalid;
    assign slot_bound_row[slot] = held_bound_row;
    assign slot_bound_mask[slot] = held_bound_mask;
    assign slot_last_row[slot] = held_last_row;

    // Link of the slot's segment, read from the admission register while the slot is free
    assign slot_link_segment[slot] = slot_held[slot] ? slot_segment[slot] : entry_segment;

    always_ff @(posedge clk) begin
      slot_next_segment[slot] <= slot_link_next[slot];
      slot_next_sequence[slot] <= slot_link_sequence[slot];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_held[slot] <= 1'b0;
        slot_pending[slot] <= 1'b0;
      end else if (admit_here) begin
        slot_held[slot] <= 1'b1;
        slot_pending[slot] <= !(issue_here && entry_final);
      end else if (finish_here) begin
        slot_held[slot] <= 1'b0;
        slot_pending[slot] <= 1'b0;
      end else if (replay_here) begin
        slot_pending[slot] <= 1'b1;
      end else if (issue_here) begin
        slot_pending[slot] <= !candidate_final;
      end
    end

    // Progress: claim, rows done, first outcome known
    always_ff @(posedge clk) begin
      if (admit_here) begin
        slot_started[slot] <= 1'b0;
        slot_predicted[slot] <= entry_predicted;
        slot_start[slot] <= entry_segment;
        slot_claim_position[slot] <= entry_claim;
        slot_successor_valid[slot] <= entry_successor_valid;
        slot_successor_segment[slot] <= entry_successor_segment;
        slot_successor_position[slot] <= entry_successor_position;
        slot_done[slot] <= entry_position;
      end else if (replay_here) begin
        slot_started[slot] <= 1'b0;
        slot_predicted[slot] <= 1'b0;
        slot_start[slot] <= hit_scan_segment;
        slot_claim_position[slot] <= hit_scan_position;
        slot_successor_valid[slot] <= 1'b0;
        slot_done[slot] <= restart_position;
      end else if (processed_here) begin
        slot_started[slot] <= 1'b1;
        slot_predicted[slot] <= 1'b0;
        slot_done[slot] <= select_end;
      end
    end

    // Row: the first one until it is issued, then the last one issued
    always_ff @(posedge clk) begin
      if (replay_here) begin
        slot_first[slot] <= 1'b1;
        slot_empty[slot] <= 1'b0;
        slot_segment[slot] <= hit_scan_segment;
        slot_position[slot] <= restart_position;
        slot_mask[slot] <= restart_mask;
        slot_final[slot] <= restart_final;
      end else if (admit_here) begin
        slot_first[slot] <= !issue_here;
        slot_empty[slot] <= entry_empty;
        slot_segment[slot] <= entry_segment;
        slot_position[slot] <= entry_position;
        slot_mask[slot] <= entry_mask;
        slot_final[slot] <= entry_final;
      end else if (issue_here) begin
        slot_first[slot] <= 1'b0;
        slot_segment[slot] <= candidate_segment;
        slot_position[slot] <= candidate_position;
      end
    end

    // Every slot still held is older than the one admitted
    always_ff @(posedge clk) begin
      for (int other = 0; other < SCANS; other++) begin
        if (admit_here) begin
          older[slot][other] <= 1'b0;
        end else if (admit_slot_move && free_slot == SLOT_INDEX_BITS'(other)) begin
          older[slot][other] <= slot_held[slot];
        end
      end
    end

    assign slot_valid[slot] = slot_held[slot];
    assign slot_ring[slot] = slot_request[slot].ring;
    assign slot_first_segment[slot] = slot_start[slot];
  end

  // The admission register counts as a slot for the interlocks
  assign slot_valid[SCANS] = entry_valid;
  assign slot_ring[SCANS] = entry_request.ring;
  assign slot_first_segment[SCANS] = entry_segment;

  always_comb begin
    request_busy = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if ((QUEUE_BITS + 1)'(entry) < queue_count && !queue_invalid[entry]
            && queue_request[entry].ring == RING_BITS'(ring)) begin
          request_busy[ring] = 1'b1;
        end
      end
      for (int slot = 0; slot < SCANS; slot++) begin
        if (slot_held[slot] && !slot_invalid[slot] && slot_request[slot].ring == RING_BITS'(ring)) begin
          request_busy[ring] = 1'b1;
        end
      end
      if (entry_valid && !entry_invalid && entry_request.ring == RING_BITS'(ring)) begin
        request_busy[ring] = 1'b1;
      end
    end
  end

  // Read register, driving all eight banks
  logic                       read_valid;
  logic                       read_squeeze;
  logic [SLOT_INDEX_BITS-1:0] read_slot;
  logic [RING_BITS-1:0]       read_ring;
  logic [ROW_BITS-1:0]        read_row;
  logic [POSITION_BITS-1:0]   read_position;
  logic [BANKS-1:0]           read_mask;
  logic                       read_final;
  logic                       read_empty;
  logic                       read_predicted;
  logic [POSITION_BITS-1:0]   read_claim;
  logic                       kill_read;

  // A finished or restarted request cancels its rows still in flight
  assign kill_read = cancel && !read_squeeze && read_slot == select_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= squeeze_read_grant || (issue && !kill_issue);
    end
  end

  always_ff @(posedge clk) begin
    read_squeeze <= squeeze_read_grant;
    read_slot <= candidate_slot;
    read_ring <= candidate_ring;
    read_row <= squeeze_read_grant ? squeeze_read_row : {candidate_segment, candidate_position[3]};
    read_position <= candidate_position;
    read_mask <= candidate_mask;
    read_final <= candidate_final;
    read_empty <= candidate_empty;
    read_predicted <= candidate_predicted;
    read_claim <= candidate_claim;
  end

  assign bank_read_enable = read_valid && (read_squeeze || !read_empty);
  assign bank_read_row = read_row;

  // S3 compare lanes
  logic                       compare_valid;
  logic                       compare_squeeze;
  logic [SLOT_INDEX_BITS-1:0] compare_slot;
  logic [RING_BITS-1:0]       compare_ring;
  logic [ROW_BITS-1:0]        compare_row;
  logic [POSITION_BITS-1:0]   compare_position;
  logic [BANKS-1:0]           compare_mask;
  logic                       compare_final;
  logic                       compare_empty;
  logic                       compare_predicted;
  logic [POSITION_BITS-1:0]   compare_claim;
  logic [BANKS-1:0]           lane_match;
  logic [19:0]                compare_source;
  logic                       compare_any_source;
  logic [31:0]                compare_tag;
  logic [31:0]                compare_tag_mask;
  logic                       kill_compare;

  assign kill_compare = cancel && !compare_squeeze && compare_slot == select_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid && !kill_read;
    end
  end

  always_ff @(posedge clk) begin
    compare_squeeze <= read_squeeze;
    compare_slot <= read_slot;
    compare_ring <= read_ring;
    compare_row <= read_row;
    compare_position <= read_position;
    compare_mask <= read_mask;
    compare_final <= read_final;
    compare_empty <= read_empty;
    compare_predicted <= read_predicted;
    compare_claim <= read_claim;
  end

  assign compare_source = slot_request[compare_slot].source;
  assign compare_any_source = slot_request[compare_slot].any_source;
  assign compare_tag = slot_request[compare_slot].tag;
  assign compare_tag_mask = slot_request[compare_slot].tag_mask;
  assign valid_row = compare_row;

  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      logic source_match;
      logic tag_match;
      source_match = compare_any_source || bank_read_data[lane][31:12] == compare_source;
      tag_match = ((bank_read_data[lane][63:32] ^ compare_tag) & compare_tag_mask) == '0;
      lane_match[lane] = source_match && tag_match;
    end
  end

  // S4 select
  logic                       select_valid;
  logic                       select_squeeze;
  logic [RING_BITS-1:0]       select_ring;
  logic [ROW_BITS-1:0]        select_row;
  logic [POSITION_BITS-1:0]   select_position;
  logic [BANKS-1:0]           select_mask;
  logic                       select_final;
  logic                       select_empty;
  logic                       select_predicted;
  logic [POSITION_BITS-1:0]   select_claim;
  logic [BANKS-1:0]           select_match;
  logic [BANKS-1:0]           select_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= compare_valid && !kill_compare;
    end
  end

  always_ff @(posedge clk) begin
    select_squeeze <= compare_squeeze;
    select_slot <= compare_slot;
    select_ring <= compare_ring;
    select_row <= compare_row;
    select_position <= compare_position;
    select_mask <= compare_mask;
    select_final <= compare_final;
    select_empty <= compare_empty;
    select_predicted <= compare_predicted;
    select_claim <= compare_claim;
    select_match <= lane_match;
    select_bits <= valid_bits;
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      row_words <= bank_read_data;
    end
  end

  // S4 view of its ring, read in S3 together with the changes made at the end of S3, so
  // that S4 starts from registers
  assign look_ring = compare_ring;
  assign look_link_segment = compare_row[ROW_BITS-1:1];

  always_ff @(posedge clk) begin
    hit_scan_segment <= look_scan_segment;
    hit_scan_position <= look_scan_position;
    hit_scan_end <= look_scan_end;
    select_in_tail <= compare_row[ROW_BITS-1:1] == look_tail_segment;
    hit_link_next <= look_link_next;
    hit_link_sequence <= look_link_sequence;
    select_end <= compare_position + POSITION_BITS'(BANKS);
  end

  // The row counts only if the guessed start held and every older request of the ring has
  // already been through it. An older request whose own start is still a guess may yet go
  // back to scan, so it counts as through no row at all.
  logic select_request;
  logic overtaken;
  logic misguessed;
  logic violation;
  logic gone;

  assign select_request = select_valid && !select_squeeze;

  always_comb begin
    overtaken = 1'b0;
    for (int other = 0; other < SCANS; other++) begin
      if (SLOT_INDEX_BITS'(other) != select_slot && slot_held[other] && older[other][select_slot]
          && slot_request[other].ring == select_ring
          && (slot_predicted[other] || (!slot_empty[other] && position_before(slot_done[other], select_end)))) begin
        overtaken = 1'b1;
      end
    end
  end

  assign misguessed = select_predicted && position_before(hit_scan_position, select_claim);
  assign violation = select_request && (misguessed || (overtaken && !select_empty));
  assign gone = hit_scan_end || !position_before(hit_scan_position, slot_bound[select_slot]);
  assign replay = violation && !gone;

  // A hit clears its valid bit from a register one cycle later, so the holes of the two
  // previous hits are not yet in the bits read in S3. Both are matched against the row
  // while it is still in S3.
  logic                  hole_valid;
  logic [ENTRY_BITS-1:0] hole_entry;
  logic [BANKS-1:0]      hole_mask;
  logic                  select_same_row;
  logic [BANKS-1:0]      old_hole_mask;
  logic [ENTRY_BITS-1:0] hit_entry;
  logic [BANKS-1:0]      live;
  logic [BANKS-1:0]      hits;
  logic [BANKS-1:0]      hit_lane_mask;
  logic [BANKS-1:0]      first_lane_mask;
  logic [2:0]            hit_lane;
  logic                  hit;

  always_ff @(posedge clk) begin
    select_same_row <= compare_row == select_row;
    old_hole_mask <= (hole_entry[ENTRY_BITS-1:3] == compare_row) ? hole_mask : '0;
  end

  assign live = select_bits & ~old_hole_mask & ~(select_same_row ? hole_mask : '0);

  assign hits = select_match & live & select_mask;
  assign hit = select_request && !violation && hits != '0;

  always_comb begin
    hit_lane = '0;
    for (int lane = BANKS - 1; lane >= 0; lane--) begin
      if (hits[lane]) begin
        hit_lane = 3'(lane);
      end
    end
  end

  assign first_lane_mask = (hits != '0) ? BANKS'(1) << hit_lane : '0;
  assign hit_lane_mask = hit ? first_lane_mask : '0;
  assign finish = select_request && (violation ? gone : (hit || select_final));
  assign cancel = finish || replay;
  assign processed = select_request && !violation && !finish;

  assign hit_entry = {select_row, hit_lane};
  assign clear_valid = hole_valid;
  assign clear_entry = hole_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      hole_valid <= 1'b0;
      hole_mask <= '0;
    end else begin
      hole_valid <= hit;
      hole_mask <= hit_lane_mask;
    end
  end

  always_ff @(posedge clk) begin
    hole_entry <= hit_entry;
    taken_ring <= select_ring;
    taken_position <= {select_position[POSITION_BITS-1:3], hit_lane};
  end

  // The ring's message count drops one cycle after the hit
  assign taken_valid = hole_valid;

  // Scan advance over the entries of this row that are known to be gone
  logic [BANKS-1:0] stops;
  logic [BANKS-1:0] later_stops;
  logic [2:0]       stop_lane;

  assign hit_ring = select_ring;
  // The first candidate stands for the hit here, because scan is not written after a
  // violation, so the scan advance does not wait for the violation checks
  assign stops = (live & ~first_lane_mask) | ~select_mask;
  assign later_stops = stops & (8'hFF << hit_scan_position[2:0]);

  always_comb begin
    stop_lane = '0;
    for (int lane = BANKS - 1; lane >= 0; lane--) begin
      if (later_stops[lane]) begin
        stop_lane = 3'(lane);
      end
    end
  end

  assign hit_scan_write = select_request && !violation && !select_empty && !hit_scan_end
                          && hit_scan_segment == select_row[ROW_BITS-1:1]
                          && hit_scan_position[3] == select_row[0];

  always_comb begin
    hit_new_scan_segment = select_row[ROW_BITS-1:1];
    hit_new_scan_end = 1'b0;
    if (later_stops != '0) begin
      hit_new_scan_position = {select_position[POSITION_BITS-1:3], stop_lane};
    end else if (!select_row[0]) begin
      hit_new_scan_position = {select_position[POSITION_BITS-1:4], 1'b1, 3'd0};
    end else if (!select_in_tail) begin
      hit_new_scan_segment = hit_link_next;
      hit_new_scan_position = {hit_link_sequence, 4'd0};
    end else begin
      hit_new_scan_position = select_end;
      hit_new_scan_end = 1'b1;
    end
  end

  // Result of a finished request. The handle store is read for the first candidate lane
  // before the row is known to count, which only costs a read.
  assign handle_read = select_request && hits != '0;
  assign handle_pair = row_words[hit_lane][SLOT_BITS-1:1];
  assign result_valid = finish;
  assign result_id = slot_request[select_slot].id;
  assign result_hit = hit;
  assign result_word = hit ? match_word_t'(row_words[hit_lane]) : '0;

  // Counter events leave from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      result_event <= 1'b0;
    end else begin
      result_event <= finish;
    end
  end

  always_ff @(posedge clk) begin
    result_event_ring <= select_ring;
    result_event_hit <= hit;
    result_event_invalid <= slot_invalid[select_slot];
  end

endmodule
