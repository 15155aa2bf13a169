// Ring records: head, tail, scan, message count, segment count and next sequence of every
// ring, with read ports for the append, the request snapshot, the issue engine, the hit
// stage and the squeeze. All writers of one cycle are merged per ring, so a record is
// written once per cycle. The manager also retires consumed head segments and releases
// the last segment of an empty ring.
module umq_ring_manager
  import umq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Append (A1)
  input  logic [RING_BITS-1:0]                 append_ring,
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
  input  logic [RING_BITS-1:0]                 request_ring,
  output logic [3:0]                           request_tail_offset,
  output logic [SEQUENCE_BITS-1:0]             request_next_sequence,

  // Issue engine (S2)
  input  logic [RING_BITS-1:0]                 issue_ring,
  output logic [SEGMENT_BITS-1:0]              issue_scan_segment,
  output logic [POSITION_BITS-1:0]             issue_scan_position,
  output logic                                 issue_has_segment,

  // Claim of the request being admitted
  input  logic [RING_BITS-1:0]                 claim_ring,
  output logic [SEGMENT_BITS-1:0]              claim_tail_segment,

  // Hit stage (S4)
  input  logic [RING_BITS-1:0]                 hit_ring,
  output logic [SEGMENT_BITS-1:0]              hit_scan_segment,
  output logic [POSITION_BITS-1:0]             hit_scan_position,
  output logic                                 hit_scan_end,
  output logic [SEGMENT_BITS-1:0]              hit_tail_segment,
  input  logic                                 taken_valid,
  input  logic [RING_BITS-1:0]                 taken_ring,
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
  input  logic                                 squeeze_unlink,
  input  logic                                 squeeze_scan_write,
  input  logic [SEGMENT_BITS-1:0]              squeeze_new_scan_segment,
  input  logic [POSITION_BITS-1:0]             squeeze_new_scan_position,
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
  output logic                                 retire_valid,
  output logic [SEGMENT_BITS-1:0]              retire_segment,
  output logic                                 release_valid,
  output logic [SEGMENT_BITS-1:0]              release_segment,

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
    hit_scan_segment = '0;
    hit_scan_position = '0;
    hit_scan_end = 1'b0;
    hit_tail_segment = '0;
    squeeze_head = '0;
    squeeze_next_sequence = '0;
    squeeze_segments = '0;
    squeeze_scan_segment = '0;
    squeeze_scan_position = '0;
    squeeze_scan_end = 1'b0;
    for (int ring = 0; ring < RINGS; ring++) begin
      if (append_ring == RING_BITS'(ring)) begin
        append_tail_segment = tail_segment[ring];
        append_tail_offset = tail_offset[ring];
        append_next_sequence = next_sequence[ring];
        append_has_segment = segments[ring] != '0;
      end
      if (request_ring == RING_BITS'(ring)) begin
        request_tail_offset = tail_offset[ring];
        request_next_sequence = next_sequence[ring];
      end
      if (issue_ring == RING_BITS'(ring)) begin
        issue_scan_segment = scan_segment[ring];
        issue_scan_position = scan_position[ring];
        issue_has_segment = segments[ring] != '0;
      end
      if (claim_ring == RING_BITS'(ring)) begin
        claim_tail_segment = tail_segment[ring];
      end
      if (hit_ring == RING_BITS'(ring)) begin
        hit_scan_segment = scan_segment[ring];
        hit_scan_position = scan_position[ring];
        hit_scan_end = scan_end[ring];
        hit_tail_segment = tail_segment[ring];
      end
      if (squeeze_ring == RING_BITS'(ring)) begin
        squeeze_head = head[ring];
        squeeze_next_sequence = next_sequence[ring];
        squeeze_segments = segments[ring];
        squeeze_scan_segment = scan_segment[ring];
        squeeze_scan_position = scan_position[ring];
        squeeze_scan_end = scan_end[ring];
      end
    end
  end

  // Retire: the head segment leaves once scan and the first row of every issued request
  // of its ring lie beyond it
  logic [RINGS-1:0]        retire_ready;
  logic [RING_BITS-1:0]    retire_ring;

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
                           && !(owner_valid && owner_ring == RING_BITS'(ring)) && !flush_busy[ring];
    end
  end

  assign retire_ring = RING_BITS'(lowest_set(64'(retire_ready)));

  assign retire_valid = retire_ready != '0;
  assign retire_segment = head[retire_ring];
  assign retire_link_segment = head[retire_ring];

  // Release of an empty ring's last segment, only while no arrival, request or squeeze
  // of that ring is under way
  logic [RINGS-1:0]     release_ready;
  logic [RING_BITS-1:0] release_ring;

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      logic busy;
      busy = (arrival_valid && append_ring == RING_BITS'(ring))
             || (stored_valid && stored_ring == RING_BITS'(ring))
             || (queue_head_valid && queue_head_ring == RING_BITS'(ring))
             || (owner_valid && owner_ring == RING_BITS'(ring))
             || flush_busy[ring];
      for (int slot = 0; slot < ADMITTED; slot++) begin
        if (slot_valid[slot] && slot_ring[slot] == RING_BITS'(ring)) begin
          busy = 1'b1;
        end
      end
      release_ready[ring] = (segments[ring] == 7'd1) && (count[ring] == '0) && !busy;
    end
  end

  assign release_ring = RING_BITS'(lowest_set(64'(release_ready)));

  assign release_valid = release_ready != '0;
  assign release_segment = tail_segment[release_ring];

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

    assign append_here = append_write && append_ring == RING_BITS'(ring);
    assign link_here = append_here && append_link;
    assign decrement_here = taken_valid && taken_ring == RING_BITS'(ring);
    assign hit_scan_here = hit_scan_write && hit_ring == RING_BITS'(ring);
    assign squeeze_here = squeeze_ring == RING_BITS'(ring);
    assign retire_here = retire_valid && retire_ring == RING_BITS'(ring);
    assign release_here = release_valid && release_ring == RING_BITS'(ring);
    assign flush_here = squeeze_flush && squeeze_here;
    assign shrink_here = retire_here || (squeeze_unlink && squeeze_here);

    assign record_write = reset || append_here || decrement_here || hit_scan_here || retire_here
                          || release_here || (squeeze_here && (squeeze_unlink || squeeze_scan_write
                          || squeeze_flush));

    always_comb begin
      head_next = head[ring];
      tail_segment_next = tail_segment[ring];
      tail_offset_next = tail_offset[ring];
      scan_segment_next = scan_segment[ring];
      scan_position_next = scan_position[ring];
      scan_end_next = scan_end[ring];
      next_sequence_next = next_sequence[ring];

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

      // A scan that stopped at the end of the last segment moves into the new one
      if (link_here) begin
        tail_segment_next = append_new_segment;
        next_sequence_next = next_sequence[ring] + 1'b1;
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

    always_ff @(posedge record_clk) begin
      if (reset) begin
        tail_offset_stored <= '0;
        scan_end_stored <= 1'b0;
        count_stored <= '0;
        next_sequence_stored <= '0;
        segments_stored <= '0;
      end else begin
        tail_offset_stored <= tail_offset_next;
        scan_end_stored <= scan_end_next;
        count_stored <= count_next;
        next_sequence_stored <= next_sequence_next;
        segments_stored <= segments_next;
      end
    end

    // Pointers are written before use, so they take no reset
    always_ff @(posedge record_clk) begin
      head_stored <= head_next;
      tail_segment_stored <= tail_segment_next;
      scan_segment_stored <= scan_segment_next;
      scan_position_stored <= scan_position_next;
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

    assign ring_count[ring] = count[ring];
  end

  // Squeeze candidates: rings with at least a segment's worth of places between scan and
  // tail that hold no message. The holes may lie in the tail segment, where a pass finds
  // nothing to free.
  always_ff @(posedge clk) begin
    for (int ring = 0; ring < RINGS; ring++) begin
      logic [11:0] holes;
      holes = {1'b0, segments[ring], 4'd0} - {1'b0, count[ring]} - 12'(scan_position[ring][3:0])
              - ((tail_offset[ring] == '0) ? 12'd0 : 12'd16 - 12'(tail_offset[ring]));
      if (reset) begin
        squeeze_candidate[ring] <= 1'b0;
      end else begin
        squeeze_candidate[ring] <= !holes[11] && (holes >= 12'd16) && !flush_busy[ring];
      end
    end
  end

endmodule
