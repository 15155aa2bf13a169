// Ring records: head, tail, scan, message count, segment count and next sequence of every
// ring, with read ports for the append, the request snapshot, the issue engine, the hit
// stage and the squeeze. All writers of one cycle are merged per ring, so a record is
// written once per cycle. The manager also retires consumed head segments and releases
// the last segment of an empty ring, and tells the request queue where that ring now
// starts, so that no waiting bound falls behind the head.
module umq_ring_manager
  import umq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Append (A1)
  input  logic [RING_BITS-1:0]                 append_ring,
  input  logic [RINGS-1:0]                     append_select,
  output logic [SEGMENT_BITS-1:0]              append_tail_segment,
  output logic [3:0]                           append_tail_offset,
  output logic [SEQUENCE_BITS-1:0]             append_next_sequence,
  output logic                                 append_has_segment,
  input  logic                                 append_write,
  input  logic                                 append_link,
  input  logic [SEGMENT_BITS-1:0]              append_new_segment,
  input  logic                                 arrival_valid,
  input  logic                                 stored_valid,
  input  logic [RING_BITS-1:0]                 stored_ring,

  // Request snapshot (S1)
  input  logic [RINGS-1:0]                     request_select,
  output logic [3:0]                           request_tail_offset,
  output logic [SEQUENCE_BITS-1:0]             request_next_sequence,

  // Issue engine (S2)
  input  logic [RINGS-1:0]                     issue_select,
  output logic [SEGMENT_BITS-1:0]              issue_scan_segment,
  output logic [POSITION_BITS-1:0]             issue_scan_position,
  output logic                                 issue_has_segment,

  // Claim of the request being admitted
  input  logic [RINGS-1:0]                     claim_select,
  output logic [SEGMENT_BITS-1:0]              claim_tail_segment,

  // Ring of the row in S3, as S4 will see it
  input  logic [RING_BITS-1:0]                 look_ring,
  output logic [SEGMENT_BITS-1:0]              look_scan_segment,
  output logic [POSITION_BITS-1:0]             look_scan_position,
  output logic                                 look_scan_end,
  output logic [SEGMENT_BITS-1:0]              look_tail_segment,

  // Hit stage (S4)
  input  logic [RING_BITS-1:0]                 hit_ring,
  input  logic                                 taken_valid,
  input  logic [RING_BITS-1:0]                 taken_ring,
  input  logic [POSITION_BITS-1:0]             taken_position,
  input  logic                                 hit_scan_write,
  input  logic [SEGMENT_BITS-1:0]              hit_new_scan_segment,
  input  logic [POSITION_BITS-1:0]             hit_new_scan_position,
  input  logic                                 hit_new_scan_end,

  // Squeeze
  input  logic [RING_BITS-1:0]                 squeeze_ring,
  output logic [SEGMENT_BITS-1:0]              squeeze_head,
  output logic [SEQUENCE_BITS-1:0]             squeeze_next_sequence,
  output logic [6:0]                           squeeze_segments,
  output logic [SEGMENT_BITS-1:0]              squeeze_scan_segment,
  output logic [POSITION_BITS-1:0]             squeeze_scan_position,
  output logic                                 squeeze_scan_end,
  output logic                                 squeeze_copy_valid,
  output logic [SEGMENT_BITS-1:0]              squeeze_copy_segment,
  output logic [POSITION_BITS-1:0]             squeeze_copy_position,
  output logic [SEGMENT_BITS-1:0]              squeeze_copy_source_segment,
  output logic [POSITION_BITS-4:0]             squeeze_copy_source_row,
  input  logic                                 squeeze_unlink,
  input  logic                                 squeeze_scan_write,
  input  logic [SEGMENT_BITS-1:0]              squeeze_new_scan_segment,
  input  logic [POSITION_BITS-1:0]             squeeze_new_scan_position,
  input  logic                                 squeeze_copy_write,
  input  logic [SEGMENT_BITS-1:0]              squeeze_new_copy_segment,
  input  logic [POSITION_BITS-1:0]             squeeze_new_copy_position,
  input  logic [SEGMENT_BITS-1:0]              squeeze_new_copy_source_segment,
  input  logic [POSITION_BITS-4:0]             squeeze_new_copy_source_row,
  input  logic                                 squeeze_flush,

  // Interlocks
  input  logic [ADMITTED-1:0]                  slot_valid,
  input  logic [ADMITTED-1:0][RING_BITS-1:0]   slot_ring,
  input  logic [ADMITTED-1:0][SEGMENT_BITS-1:0] slot_first_segment,
  input  logic                                 queue_head_valid,
  input  logic [RING_BITS-1:0]                 queue_head_ring,
  input  logic                                 owner_valid,
  input  logic [RING_BITS-1:0]                 owner_ring,
  input  logic [RINGS-1:0]                     flush_busy,

  // Retire and release
  output logic [SEGMENT_BITS-1:0]              retire_link_segment,
  input  logic [SEGMENT_BITS-1:0]              retire_link_next,
  input  logic [SEQUENCE_BITS-1:0]             retire_link_sequence,
  output logic                                 retire_valid,
  output logic [SEGMENT_BITS-1:0]              retire_segment,
  output logic                                 release_valid,
  output logic [SEGMENT_BITS-1:0]              release_segment,

  // New start of a ring after a retire or release, one cycle later
  output logic                                 retired_valid,
  output logic [RING_BITS-1:0]                 retired_ring,
  output logic [SEQUENCE_BITS-1:0]             retired_sequence,
  output logic                                 emptied_valid,
  output logic [RING_BITS-1:0]                 emptied_ring,
  output logic [SEQUENCE_BITS-1:0]             emptied_sequence,

  // Status
  output logic [RINGS-1:0][10:0]               ring_count,
  output logic [RINGS-1:0]                     squeeze_candidate
);

  logic [SEGMENT_BITS-1:0]  head           [RINGS];
  logic [SEGMENT_BITS-1:0]  tail_segment   [RINGS];
  logic [3:0]               tail_offset    [RINGS];
  logic [SEGMENT_BITS-1:0]  scan_segment   [RINGS];
  logic [POSITION_BITS-1:0] scan_position  [RINGS];
  logic                     scan_end       [RINGS];
  logic [10:0]              count          [RINGS];
  logic [SEQUENCE_BITS-1:0] next_sequence  [RINGS];
  logic [6:0]               segments       [RINGS];
  logic                     copy_valid     [RINGS];
  logic [SEGMENT_BITS-1:0]  copy_segment   [RINGS];
  logic [POSITION_BITS-1:0] copy_position  [RINGS];
  logic [SEGMENT_BITS-1:0]  copy_source_segment [RINGS];
  logic [POSITION_BITS-4:0] copy_source_row     [RINGS];

  // Read ports
  always_comb begin
    append_tail_segment = '0;
    append_tail_offset = '0;
    append_next_sequence = '0;
    append_has_segment = 1'b0;
    request_tail_offset = '0;
    request_next_sequence = '0;
    issue_scan_segment = '0;
    issue_scan_position = '0;
    issue_has_segment = 1'b0;
    claim_tail_segment = '0;
    squeeze_head = '0;
    squeeze_next_sequence = '0;
    squeeze_segments = '0;
    squeeze_scan_segment = '0;
    squeeze_scan_position = '0;
    squeeze_scan_end = 1'b0;
    squeeze_copy_valid = 1'b0;
    squeeze_copy_segment = '0;
    squeeze_copy_position = '0;
    squeeze_copy_source_segment = '0;
    squeeze_copy_source_row = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      if (append_select[ring]) begin
        append_tail_segment = append_tail_segment | tail_segment[ring];
        append_tail_offset = append_tail_offset | tail_offset[ring];
        append_next_sequence = append_next_sequence | next_sequence[ring];
        append_has_segment = append_has_segment | (segments[ring] != '0);
      end
      if (request_select[ring]) begin
        request_tail_offset = request_tail_offset | tail_offset[ring];
        request_next_sequence = request_next_sequence | next_sequence[ring];
      end
      if (issue_select[ring]) begin
        issue_scan_segment = issue_scan_segment | scan_segment[ring];
        issue_scan_position = issue_scan_position | scan_position[ring];
        issue_has_segment = issue_has_segment | (segments[ring] != '0);
      end
      if (claim_select[ring]) begin
        claim_tail_segment = claim_tail_segment | tail_segment[ring];
      end
      if (squeeze_ring == RING_BITS'(ring)) begin
        squeeze_head = head[ring];
        squeeze_next_sequence = next_sequence[ring];
        squeeze_segments = segments[ring];
        squeeze_scan_segment = scan_segment[ring];
        squeeze_scan_position = scan_position[ring];
        squeeze_scan_end = scan_end[ring];
        squeeze_copy_valid = copy_valid[ring];
        squeeze_copy_segment = copy_segment[ring];
        squeeze_copy_position = copy_position[ring];
        squeeze_copy_source_segment = copy_source_segment[ring];
        squeeze_copy_source_row = copy_source_row[ring];
      end
    end

    // A hit being counted may open a hole in front of the resume point
    if (taken_valid && taken_ring == squeeze_ring) begin
      squeeze_copy_valid = 1'b0;
    end
  end

  // Look-ahead port for S4. It repeats the record update for the only writers that can
  // touch a ring with rows in flight, the hit stage and the append.
  always_comb begin
    logic [6:0]               look_segments;
    logic [SEQUENCE_BITS-1:0] look_next_sequence;
    logic                     look_link;
    look_scan_segment = '0;
    look_scan_position = '0;
    look_scan_end = 1'b0;
    look_tail_segment = '0;
    look_segments = '0;
    look_next_sequence = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      if (look_ring == RING_BITS'(ring)) begin
        look_scan_segment = scan_segment[ring];
        look_scan_position = scan_position[ring];
        look_scan_end = scan_end[ring];
        look_tail_segment = tail_segment[ring];
        look_segments = segments[ring];
        look_next_sequence = next_sequence[ring];
      end
    end
    if (hit_scan_write && hit_ring == look_ring) begin
      look_scan_segment = hit_new_scan_segment;
      look_scan_position = hit_new_scan_position;
      look_scan_end = hit_new_scan_end;
    end
    look_link = append_write && append_link && append_ring == look_ring;
    if (look_link) begin
      look_tail_segment = append_new_segment;
      if (look_segments == '0) begin
        look_scan_segment = append_new_segment;
        look_scan_position = {look_next_sequence, 4'd0};
        look_scan_end = 1'b0;
      end else if (look_scan_end) begin
        look_scan_segment = append_new_segment;
        look_scan_end = 1'b0;
      end
    end
  end

  // Retire: the head segment leaves once scan and the first row of every issued request
  // of its ring lie beyond it. The choice is registered and carried out in the next cycle,
  // which is safe because scan only moves on and neither a request admitted nor a squeeze
  // started in between touches the head. The ring being retired sits out the next choice.
  logic [RINGS-1:0]        retire_ready;
  logic [RING_BITS-1:0]    retire_pick;
  logic                    retire_pending;
  logic [RING_BITS-1:0]    retire_pending_ring;
  logic [SEGMENT_BITS-1:0] retire_pending_segment;

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      logic pinned;
      pinned = 1'b0;
      for (int slot = 0; slot < ADMITTED; slot++) begin
        if (slot_valid[slot] && slot_ring[slot] == RING_BITS'(ring)
            && slot_first_segment[slot] == head[ring]) begin
          pinned = 1'b1;
        end
      end
      retire_ready[ring] = (segments[ring] > 7'd1) && (head[ring] != scan_segment[ring]) && !pinned
                           && !(owner_valid && owner_ring == RING_BITS'(ring)) && !flush_busy[ring]
                           && !(retire_pending && retire_pending_ring == RING_BITS'(ring));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= retire_ready != '0;
    end
  end

  assign retire_pick = RING_BITS'(lowest_set(64'(retire_ready)));

  always_ff @(posedge clk) begin
    retire_pending_ring <= retire_pick;
    retire_pending_segment <= head[retire_pick];
  end

  assign retire_valid = retire_pending;
  assign retire_segment = retire_pending_segment;
  assign retire_link_segment = retire_pending_segment;

  // Release of an empty ring's last segment, only while no arrival, request or squeeze
  // of that ring is under way. It is chosen one cycle ahead like the retire, and an arrival
  // in A1 or a request at the head of the queue that comes up meanwhile cancels it.
  logic [RINGS-1:0]        release_ready;
  logic [RING_BITS-1:0]    release_pick;
  logic                    release_pending;
  logic [RING_BITS-1:0]    release_pending_ring;
  logic [SEGMENT_BITS-1:0] release_pending_segment;

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      logic busy;
      busy = (arrival_valid && append_ring == RING_BITS'(ring))
             || (stored_valid && stored_ring == RING_BITS'(ring))
             || (queue_head_valid && queue_head_ring == RING_BITS'(ring))
             || (owner_valid && owner_ring == RING_BITS'(ring))
             || flush_busy[ring]
             || (release_pending && release_pending_ring == RING_BITS'(ring));
      for (int slot = 0; slot < ADMITTED; slot++) begin
        if (slot_valid[slot] && slot_ring[slot] == RING_BITS'(ring)) begin
          busy = 1'b1;
        end
      end
      release_ready[ring] = (segments[ring] == 7'd1) && (count[ring] == '0) && !busy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_ready != '0;
    end
  end

  assign release_pick = RING_BITS'(lowest_set(64'(release_ready)));

  always_ff @(posedge clk) begin
    release_pending_ring <= release_pick;
    release_pending_segment <= tail_segment[release_pick];
  end

  assign release_valid = release_pending && !(arrival_valid && append_ring == release_pending_ring)
                         && !(queue_head_valid && queue_head_ring == release_pending_ring);
  assign release_segment = release_pending_segment;

  always_ff @(posedge clk) begin
    if (reset) begin
      retired_valid <= 1'b0;
      emptied_valid <= 1'b0;
    end else begin
      retired_valid <= retire_valid;
      emptied_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    retired_ring <= retire_pending_ring;
    retired_sequence <= retire_link_sequence;
    emptied_ring <= release_pending_ring;
    emptied_sequence <= next_sequence[release_pending_ring];
  end

  // Records, one clock gate per ring
  for (genvar ring = 0; ring < RINGS; ring++) begin : record
    logic append_here;
    logic link_here;
    logic decrement_here;
    logic hit_scan_here;
    logic squeeze_here;
    logic retire_here;
    logic release_here;
    logic flush_here;
    logic unlink_here;
    logic shrink_here;
    logic record_write;
    logic record_clk;

    logic [SEGMENT_BITS-1:0]  head_next;
    logic [SEGMENT_BITS-1:0]  tail_segment_next;
    logic [3:0]               tail_offset_next;
    logic [SEGMENT_BITS-1:0]  scan_segment_next;
    logic [POSITION_BITS-1:0] scan_position_next;
    logic                     scan_end_next;
    logic [10:0]              count_next;
    logic [SEQUENCE_BITS-1:0] next_sequence_next;
    logic [6:0]               segments_next;
    logic                     copy_valid_next;
    logic [SEGMENT_BITS-1:0]  copy_segment_next;
    logic [POSITION_BITS-1:0] copy_position_next;
    logic [SEGMENT_BITS-1:0]  copy_source_segment_next;
    logic [POSITION_BITS-4:0] copy_source_row_next;

    assign append_here = append_write && append_select[ring];
    assign link_here = append_here && append_link;
    assign decrement_here = taken_valid && taken_ring == RING_BITS'(ring);
    assign hit_scan_here = hit_scan_write && hit_ring == RING_BITS'(ring);
    assign squeeze_here = squeeze_ring == RING_BITS'(ring);
    assign retire_here = retire_valid && retire_pending_ring == RING_BITS'(ring);
    assign release_here = release_valid && release_pending_ring == RING_BITS'(ring);
    assign flush_here = squeeze_flush && squeeze_here;
    assign unlink_here = squeeze_unlink && squeeze_here;
    assign shrink_here = retire_here || unlink_here;

    assign record_write = reset || append_here || decrement_here || hit_scan_here || retire_here
                          || release_here || (squeeze_here && (squeeze_unlink || squeeze_scan_write
                          || squeeze_copy_write || squeeze_flush));

    always_comb begin
      head_next = head[ring];
      tail_segment_next = tail_segment[ring];
      tail_offset_next = tail_offset[ring];
      scan_segment_next = scan_segment[ring];
      scan_position_next = scan_position[ring];
      scan_end_next = scan_end[ring];
      next_sequence_next = next_sequence[ring];
      copy_valid_next = copy_valid[ring];
      copy_segment_next = copy_segment[ring];
      copy_position_next = copy_position[ring];
      copy_source_segment_next = copy_source_segment[ring];
      copy_source_row_next = copy_source_row[ring];

      // The hit decrement and the append increment share one adder
      count_next = count[ring] + {{10{decrement_here && !append_here}}, decrement_here ^ append_here};
      segments_next = segments[ring] + {{6{shrink_here && !link_here}}, shrink_here ^ link_here};

      if (hit_scan_here) begin
        scan_segment_next = hit_new_scan_segment;
        scan_position_next = hit_new_scan_position;
        scan_end_next = hit_new_scan_end;
      end
      if (squeeze_scan_write && squeeze_here) begin
        scan_segment_next = squeeze_new_scan_segment;
        scan_position_next = squeeze_new_scan_position;
        scan_end_next = 1'b0;
      end

      if (append_here) begin
        tail_offset_next = tail_offset[ring] + 4'd1;
      end

      // An unlink from the middle takes the tail one sequence down
      if (link_here && !unlink_here) begin
        next_sequence_next = next_sequence[ring] + 1'b1;
      end else if (unlink_here && !link_here) begin
        next_sequence_next = next_sequence[ring] - 1'b1;
      end

      // A scan that stopped at the end of the last segment moves into the new one
      if (link_here) begin
        tail_segment_next = append_new_segment;
        if (segments[ring] == '0) begin
          head_next = append_new_segment;
          scan_segment_next = append_new_segment;
          scan_position_next = {next_sequence[ring], 4'd0};
          scan_end_next = 1'b0;
        end else if (scan_end_next) begin
          scan_segment_next = append_new_segment;
          scan_end_next = 1'b0;
        end
      end

      if (retire_here) begin
        head_next = retire_link_next;
      end

      // The squeeze resumes where it stopped until a hole opens in front of that place or
      // the place may leave the ring
      if (squeeze_copy_write && squeeze_here) begin
        copy_valid_next = 1'b1;
        copy_segment_next = squeeze_new_copy_segment;
        copy_position_next = squeeze_new_copy_position;
        copy_source_segment_next = squeeze_new_copy_source_segment;
        copy_source_row_next = squeeze_new_copy_source_row;
      end
      if ((decrement_here && position_before(taken_position, copy_position[ring])) || retire_here
          || release_here || flush_here) begin
        copy_valid_next = 1'b0;
      end

      if (release_here || flush_here) begin
        segments_next = '0;
        tail_offset_next = '0;
        scan_end_next = 1'b0;
      end
      if (flush_here) begin
        count_next = '0;
      end
    end

    umq_clock_gate gate (
      .clk         (clk),
      .enable      (record_write),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [SEGMENT_BITS-1:0]  head_stored;
    logic [SEGMENT_BITS-1:0]  tail_segment_stored;
    logic [3:0]               tail_offset_stored;
    logic [SEGMENT_BITS-1:0]  scan_segment_stored;
    logic [POSITION_BITS-1:0] scan_position_stored;
    logic                     scan_end_stored;
    logic [10:0]              count_stored;
    logic [SEQUENCE_BITS-1:0] next_sequence_stored;
    logic [6:0]               segments_stored;
    logic                     copy_valid_stored;
    logic [SEGMENT_BITS-1:0]  copy_segment_stored;
    logic [POSITION_BITS-1:0] copy_position_stored;
    logic [SEGMENT_BITS-1:0]  copy_source_segment_stored;
    logic [POSITION_BITS-4:0] copy_source_row_stored;

    always_ff @(posedge record_clk) begin
      if (reset) begin
        tail_offset_stored <= '0;
        scan_end_stored <= 1'b0;
        count_stored <= '0;
        next_sequence_stored <= '0;
        segments_stored <= '0;
        copy_valid_stored <= 1'b0;
      end else begin
        tail_offset_stored <= tail_offset_next;
        scan_end_stored <= scan_end_next;
        count_stored <= count_next;
        next_sequence_stored <= next_sequence_next;
        segments_stored <= segments_next;
        copy_valid_stored <= copy_valid_next;
      end
    end

    // Pointers are written before use, so they take no reset
    always_ff @(posedge record_clk) begin
      head_stored <= head_next;
      tail_segment_stored <= tail_segment_next;
      scan_segment_stored <= scan_segment_next;
      scan_position_stored <= scan_position_next;
      copy_segment_stored <= copy_segment_next;
      copy_position_stored <= copy_position_next;
      copy_source_segment_stored <= copy_source_segment_next;
      copy_source_row_stored <= copy_source_row_next;
    end

    assign head[ring] = head_stored;
    assign tail_segment[ring] = tail_segment_stored;
    assign tail_offset[ring] = tail_offset_stored;
    assign scan_segment[ring] = scan_segment_stored;
    assign scan_position[ring] = scan_position_stored;
    assign scan_end[ring] = scan_end_stored;
    assign count[ring] = count_stored;
    assign next_sequence[ring] = next_sequence_stored;
    assign segments[ring] = segments_stored;
    assign copy_valid[ring] = copy_valid_stored;
    assign copy_segment[ring] = copy_segment_stored;
    assign copy_position[ring] = copy_position_stored;
    assign copy_source_segment[ring] = copy_source_segment_stored;
    assign copy_source_row[ring] = copy_source_row_stored;

    assign ring_count[ring] = count[ring];
  end

  // Squeeze candidates. The places from scan to the end of the tail segment, less count,
  // must reach two segments. Every message is taken to lie ahead of the tail segment, so a
  // candidate has a segment's worth of holes ahead of it and a pass there returns a segment.
  // An emptied ring is also taken while scan lies ahead of its tail segment. With no request
  // to move scan on, its head would never retire.
  always_ff @(posedge clk) begin
    for (int ring = 0; ring < RINGS; ring++) begin
      logic [10:0] span;
      logic [11:0] spare;
      span = {next_sequence[ring], 4'd0} - scan_position[ring];
      spare = {1'b0, span} - {1'b0, count[ring]};
      if (reset) begin
        squeeze_candidate[ring] <= 1'b0;
      end else begin
        squeeze_candidate[ring] <= (segments[ring] > 7'd1) && !flush_busy[ring]
                                   && ((!spare[11] && spare >= 12'd32)
                                       || (count[ring] == '0 && span > 11'd16));
      end
    end
  end

endmodule
