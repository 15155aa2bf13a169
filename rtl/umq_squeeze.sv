// Squeeze and flush. The squeeze walks one ring at a time from scan, or from where its last
// pass on the ring stopped, row by row, moving the valid entries of each row forward onto the
// next free places and returning every segment it empties, but never past the tail segment or
// the segment of the oldest waiting bound, and never while a request of the ring is issued.
// Its writes wait in two entries per bank until the append leaves that bank free. A disabled
// ring is flushed by the same walk, which frees the handle slots of its entries, clears their
// valid bits and returns its segments.
module umq_squeeze
  import umq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Configuration and free space
  input  logic [RINGS-1:0]                     ring_enable,
  input  logic [6:0]                           squeeze_threshold,
  input  logic [6:0]                           free_segments,
  input  logic                                 arrival_waiting,
  input  logic [RINGS-1:0]                     candidate,
  output logic [RINGS-1:0]                     flush_busy,

  // Ownership of one ring
  output logic                                 owner_valid,
  output logic [RING_BITS-1:0]                 owner_ring,
  input  logic                                 owner_yield,
  input  logic                                 pin_valid,
  input  logic [SEQUENCE_BITS-1:0]             pin_sequence,

  // Requests and arrivals under way
  input  logic [ADMITTED-1:0]                  slot_valid,
  input  logic [ADMITTED-1:0][RING_BITS-1:0]   slot_ring,
  input  logic [RINGS-1:0]                     request_busy,
  input  logic                                 head_valid,
  input  logic [RING_BITS-1:0]                 head_ring,
  input  logic                                 arrival_valid,
  input  logic [RING_BITS-1:0]                 arrival_ring,
  input  logic                                 stored_valid,
  input  logic [RING_BITS-1:0]                 stored_ring,

  // Ring record
  input  logic [SEGMENT_BITS-1:0]              record_head,
  input  logic [SEQUENCE_BITS-1:0]             record_next_sequence,
  input  logic [6:0]                           record_segments,
  input  logic [SEGMENT_BITS-1:0]              record_scan_segment,
  input  logic [POSITION_BITS-1:0]             record_scan_position,
  input  logic                                 record_scan_end,
  input  logic                                 record_copy_valid,
  input  logic [SEGMENT_BITS-1:0]              record_copy_segment,
  input  logic [POSITION_BITS-1:0]             record_copy_position,
  input  logic [SEGMENT_BITS-1:0]              record_copy_source_segment,
  input  logic [POSITION_BITS-4:0]             record_copy_source_row,
  output logic                                 unlink,
  output logic                                 scan_write,
  output logic [SEGMENT_BITS-1:0]              new_scan_segment,
  output logic [POSITION_BITS-1:0]             new_scan_position,
  output logic                                 copy_write,
  output logic [SEGMENT_BITS-1:0]              new_copy_segment,
  output logic [POSITION_BITS-1:0]             new_copy_position,
  output logic [SEGMENT_BITS-1:0]              new_copy_source_segment,
  output logic [POSITION_BITS-4:0]             new_copy_source_row,
  output logic                                 flush_done,

  // Segment links and returns
  output logic [SEGMENT_BITS-1:0]              link_read_segment,
  input  logic [SEGMENT_BITS-1:0]              link_read_next,
  input  logic [SEQUENCE_BITS-1:0]             link_read_sequence,
  output logic                                 link_write,
  output logic [SEGMENT_BITS-1:0]              link_write_segment,
  output logic [SEGMENT_BITS-1:0]              link_write_next,
  output logic [SEQUENCE_BITS-1:0]             link_write_sequence,
  output logic                                 segment_return,
  output logic [SEGMENT_BITS-1:0]              segment_return_segment,
  output logic                                 renumber_valid,
  output logic [SEQUENCE_BITS-1:0]             renumber_sequence,

  // Valid map
  output logic [2*SEGMENTS-1:0]                valid_select,
  input  logic [BANKS-1:0]                     valid_bits,
  output logic                                 valid_clear,
  output logic [ROW_BITS-1:0]                  valid_clear_row,
  output logic [BANKS-1:0]                     valid_clear_mask,
  output logic [1:0]                           valid_set,
  output logic [1:0][ROW_BITS-1:0]             valid_set_row,
  output logic [1:0][BANKS-1:0]                valid_set_mask,

  // Read slots
  output logic                                 read_request,
  output logic [ROW_BITS-1:0]                  read_row,
  output logic                                 read_priority,
  input  logic                                 read_grant,
  input  logic [BANKS-1:0][63:0]               row_words,

  // Bank write buffers
  output logic [BANKS-1:0]                     drain_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0]       drain_row,
  output logic [BANKS-1:0][63:0]               drain_data,
  input  logic [BANKS-1:0]                     drain_taken,

  // Handle slots of flushed entries
  output logic                                 slot_free_valid,
  output logic [SLOT_BITS-1:0]                 slot_free
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    RUN,
    DRAIN,
    FLUSH_START,
    FLUSH_RUN,
    FLUSH_DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  logic                     urgent;
  logic                     hold;
  logic [6:0]               rest_count;
  logic [RING_BITS-1:0]     rest_ring;
  logic                     resting;
  logic [RING_BITS-1:0]     turn_ring;
  logic [1:0]               turn;
  logic [SEGMENT_BITS-1:0]  destination_segment;
  logic [POSITION_BITS-1:0] destination_position;
  logic [SEGMENT_BITS-1:0]  source_segment;
  logic [POSITION_BITS-1:0] source_position;
  logic [POSITION_BITS-1:0] end_position;
  logic [POSITION_BITS-1:0] scan_start;
  logic                     resumed;
  logic                     placed;
  logic                     freed;
  logic [6:0]               remaining;
  logic [BANKS-1:0]         source_bits;
  logic [3:0]               source_count;
  logic [BANKS-1:0]         source_banks;
  logic                     bits_ready;

  assign owner_valid = state != IDLE;

  // Flush requests: a ring whose enable falls
  logic [RINGS-1:0] enable_previous;
  logic [RINGS-1:0] flush_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_previous <= '1;
      flush_busy <= '0;
    end else begin
      enable_previous <= ring_enable;
      flush_busy <= (flush_busy | (enable_previous & ~ring_enable)) & ~flush_clear;
    end
  end

  // Ring choice: a flush first, else the next candidate in turn
  logic [RINGS-1:0]     ring_slots;
  logic [RINGS-1:0]     flush_ready;
  logic [RINGS-1:0]     eligible;
  logic [RINGS-1:0]     eligible_after_turn;
  logic [RING_BITS-1:0] flush_pick;
  logic [RING_BITS-1:0] squeeze_pick;
  logic                 squeeze_wanted;

  always_comb begin
    ring_slots = '0;
    for (int slot = 0; slot < ADMITTED; slot++) begin
      for (int ring = 0; ring < RINGS; ring++) begin
        if (slot_valid[slot] && slot_ring[slot] == RING_BITS'(ring)) begin
          ring_slots[ring] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      flush_ready[ring] = flush_busy[ring] && !request_busy[ring] && !ring_slots[ring]
                          && !(arrival_valid && arrival_ring == RING_BITS'(ring))
                          && !(stored_valid && stored_ring == RING_BITS'(ring));
      eligible[ring] = candidate[ring] && ring_enable[ring] && !flush_busy[ring]
                       && ((arrival_waiting && !(resting && rest_ring == RING_BITS'(ring)))
                           || !(head_valid && head_ring == RING_BITS'(ring)));
      eligible_after_turn[ring] = eligible[ring] && RING_BITS'(ring) >= turn_ring;
    end
  end

  assign flush_pick = RING_BITS'(lowest_set(64'(flush_ready)));
  assign squeeze_pick = RING_BITS'(lowest_set(64'((eligible_after_turn != '0) ? eligible_after_turn : eligible)));

  assign squeeze_wanted = (free_segments < squeeze_threshold) || arrival_waiting;

  // A pass gives way to a flush that can start, which is chosen only from IDLE. Otherwise a
  // pass that the scans keep from the read port would hold off the flush for good. The flag
  // is a flop to keep the flush checks off the read request path.
  logic flush_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_waiting <= 1'b0;
    end else begin
      flush_waiting <= flush_ready != '0;
    end
  end

  // The record of the ring and its oldest waiting bound are copied in WAIT, and a pass
  // starts from a copy taken with no request of the ring issued.
  logic [SEQUENCE_BITS-1:0] snap_next_sequence;
  logic [6:0]               snap_segments;
  logic [SEGMENT_BITS-1:0]  snap_scan_segment;
  logic [POSITION_BITS-1:0] snap_scan_position;
  logic                     snap_scan_end;
  logic                     snap_copy_valid;
  logic [SEGMENT_BITS-1:0]  snap_copy_segment;
  logic [POSITION_BITS-1:0] snap_copy_position;
  logic [SEGMENT_BITS-1:0]  snap_copy_source_segment;
  logic [POSITION_BITS-4:0] snap_copy_source_row;
  logic                     snap_pin_valid;
  logic [SEQUENCE_BITS-1:0] snap_pin_sequence;
  logic                     snap_quiet;

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      snap_next_sequence <= record_next_sequence;
    snap_segments <= record_segments;
    snap_scan_segment <= record_scan_segment;
    snap_scan_position <= record_scan_position;
    snap_scan_end <= record_scan_end;
    snap_copy_valid <= record_copy_valid;
    snap_copy_segment <= record_copy_segment;
    snap_copy_position <= record_copy_position;
    snap_copy_source_segment <= record_copy_source_segment;
    snap_copy_source_row <= record_copy_source_row;
      snap_pin_valid <= pin_valid;
      snap_pin_sequence <= pin_sequence;
    end
  end

  // Region of a pass: from scan, or from where the last pass on the ring stopped if that
  // is later, up to the tail segment or the segment of the oldest waiting bound. Between
  // the destination and the source of a stopped pass there are only holes, so the next
  // pass takes up both where they were.
  logic [POSITION_BITS-1:0] tail_start;
  logic [POSITION_BITS-1:0] pin_start;
  logic [POSITION_BITS-1:0] region_end;
  logic                     resume;
  logic [SEGMENT_BITS-1:0]  start_segment;
  logic [POSITION_BITS-1:0] start_position;
  logic [SEGMENT_BITS-1:0]  start_source_segment;
  logic [POSITION_BITS-1:0] start_source_position;
  logic                     owner_slots;

  assign tail_start = {snap_next_sequence - 1'b1, 4'd0};
  assign pin_start = {snap_pin_sequence, 4'd0};
  assign region_end = (snap_pin_valid && position_before(pin_start, tail_start)) ? pin_start : tail_start;
  assign resume = snap_copy_valid && position_before(snap_scan_position, snap_copy_position);
  assign start_segment = resume ? snap_copy_segment : snap_scan_segment;
  assign start_position = resume ? snap_copy_position : snap_scan_position;
  assign start_source_segment = resume ? snap_copy_source_segment : snap_scan_segment;
  assign start_source_position = resume ? {snap_copy_source_row, 3'd0}
                                        : {snap_scan_position[POSITION_BITS-1:3], 3'd0};
  assign owner_slots = ring_slots[owner_ring];

  // One row of the walk
  logic [ROW_BITS-1:0] source_row;
  logic [3:0]          row_count;
  logic [3:0]          offset;
  logic [4:0]          offset_sum;
  logic [BANKS-1:0]    used_banks;
  logic                room;
  logic                need_read;
  logic                pipeline_empty;
  logic                buffers_empty;
  logic                release_idle;
  logic                stop;
  logic                step;
  logic                crossing;
  logic                unlinking;

  logic [BANKS-1:0][1:0] reserved;
  logic [BANKS-1:0][1:0] buffer_count;

  assign source_row = {source_segment, source_position[3]};
  assign offset = destination_position[3:0];

  // A row's valid bits are read one cycle before it is moved, which halves the rate of
  // the walk but keeps the valid map read out of the grant path. The first row is read in
  // the last WAIT cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      bits_ready <= 1'b0;
    end else begin
      bits_ready <= ((state == RUN || state == FLUSH_RUN) && !step) || (state == WAIT && state_next == RUN);
    end
  end

  // Count and target banks of the row are found with its bits
  always_comb begin
    logic [2 * BANKS - 1:0] spread;
    row_count = '0;
    for (int lane = 0; lane < BANKS; lane++) begin
      row_count = row_count + 4'(valid_bits[lane]);
    end
    spread = {BANKS'(0), BANKS'((9'(1) << row_count) - 9'(1))} << offset[2:0];
    used_banks = spread[BANKS-1:0] | spread[2 * BANKS - 1:BANKS];
  end

  always_ff @(posedge clk) begin
    if (!bits_ready) begin
      source_bits <= valid_bits;
      source_count <= row_count;
      source_banks <= used_banks;
    end
  end

  assign offset_sum = {1'b0, offset} + {1'b0, source_count};

  always_comb begin
    room = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (source_banks[bank] && reserved[bank] == 2'd2) begin
        room = 1'b0;
      end
    end
  end

  assign need_read = source_bits != '0;

  // A pass started for a waiting arrival holds back new requests of its ring until it has
  // freed a segment or the arrival goes in. Otherwise a steady stream of requests to the ring
  // would keep the squeeze out for good.
  assign hold = urgent && arrival_waiting && !freed && !(resting && rest_ring == owner_ring);
  assign stop = (owner_yield && !hold) || flush_busy[owner_ring] || flush_waiting
                || !position_before(source_position, end_position);

  // Flush rows wait until the slots of the previous one have all been freed
  logic [BANKS-1:0] flush_mask;

  always_comb begin
    read_request = 1'b0;
    step = 1'b0;
    if (state == RUN && bits_ready && !stop && !renumber_valid) begin
      read_request = need_read && room;
      step = !need_read || (room && read_grant);
    end
    if (state == FLUSH_RUN && bits_ready) begin
      read_request = need_read && release_idle;
      step = !need_read || (release_idle && read_grant);
    end
  end

  assign read_row = source_row;
  assign link_read_segment = source_segment;
  // Any pass takes every fourth read slot while an arrival waits. A pass that started before the
  // wait is not urgent, and scans that want every slot would otherwise hold it for good.
  assign read_priority = (arrival_waiting || state == FLUSH_RUN) && turn == 2'd3;

  // Valid bits move with the entries at the grant
  logic [ROW_BITS-1:0] first_row;
  logic [ROW_BITS-1:0] second_row;
  logic [BANKS-1:0]    first_mask;

  assign first_row = {destination_segment, offset[3]};
  assign second_row = offset[3] ? {source_segment, 1'b0} : {destination_segment, 1'b1};
  assign first_mask = ~((BANKS'(1) << offset[2:0]) - BANKS'(1));

  // Valid bits, links, returns and the record change one cycle after the step, from
  // registers. The walk itself moves at once.
  logic                     set_pending;
  logic [ROW_BITS-1:0]      first_pending_row;
  logic [ROW_BITS-1:0]      second_pending_row;
  logic [BANKS-1:0]         first_pending_mask;
  logic [BANKS-1:0]         second_pending_mask;
  logic                     return_pending;
  logic [SEQUENCE_BITS-1:0] unlink_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_clear <= 1'b0;
      set_pending <= 1'b0;
      unlink <= 1'b0;
      return_pending <= 1'b0;
      renumber_valid <= 1'b0;
    end else begin
      valid_clear <= step && need_read;
      set_pending <= step && need_read && state == RUN;
      unlink <= unlinking;
      return_pending <= unlinking || (state == FLUSH_RUN && step && source_position[3]);
      renumber_valid <= unlink;
    end
  end

  always_ff @(posedge clk) begin
    valid_clear_row <= source_row;
    valid_clear_mask <= source_bits;
    first_pending_row <= first_row;
    second_pending_row <= second_row;
    first_pending_mask <= source_banks & first_mask;
    second_pending_mask <= source_banks & ~first_mask;
    link_write_segment <= destination_segment;
    link_write_next <= link_read_next;
    link_write_sequence <= link_read_sequence;
    segment_return_segment <= source_segment;
    unlink_sequence <= source_position[POSITION_BITS-1:4];
    renumber_sequence <= unlink_sequence;
  end

  assign valid_set = {set_pending, set_pending};
  assign valid_set_row = {second_pending_row, first_pending_row};
  assign valid_set_mask = {second_pending_mask, first_pending_mask};

  // An emptied source segment behind the destination is unlinked. Its sequence passes to
  // the next segment: the ring record takes the new numbering with the unlink, the link
  // table and the waiting bounds one cycle later, and the walk skips that cycle because it
  // would read a link not yet renumbered.
  assign crossing = offset_sum[4];
  assign unlinking = state == RUN && step && source_position[3] && destination_segment != source_segment
                     && !crossing;
  assign link_write = unlink;
  assign segment_return = return_pending;

  // Scan moves over a pass that found only holes, unless the pass skipped part of the ring
  logic drain_done;

  assign drain_done = state == DRAIN && pipeline_empty && buffers_empty && !unlink && !renumber_valid;
  assign scan_write = drain_done && !placed && !resumed && position_before(scan_start, source_position);
  assign new_scan_segment = source_segment;
  assign new_scan_position = source_position;
  assign copy_write = drain_done;
  assign new_copy_segment = destination_segment;
  assign new_copy_position = destination_position;
  assign new_copy_source_segment = source_segment;
  assign new_copy_source_row = source_position[POSITION_BITS-1:3];
  assign flush_done = state == FLUSH_DRAIN && release_idle;

  always_comb begin
    flush_clear = '0;
    if (flush_done) begin
      flush_clear[owner_ring] = 1'b1;
    end
  end

  // The pointers of a pass are set from the record copy in one WAIT cycle, and the pass
  // starts in the next if they enclose a region. Nothing can shrink the region meanwhile,
  // because no request of the ring is issued.
  logic region_checked;
  logic region_short;
  logic region_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      snap_quiet <= 1'b0;
      region_checked <= 1'b0;
    end else begin
      snap_quiet <= state == WAIT && !owner_slots;
      region_checked <= state == WAIT && !owner_slots && snap_quiet;
    end
  end

  always_ff @(posedge clk) begin
    region_short <= snap_segments < 7'd2 || snap_scan_end;
  end

  assign region_empty = region_short || !position_before(source_position, end_position);

  // State
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (flush_ready != '0) begin
          state_next = FLUSH_START;
        end else if (squeeze_wanted && eligible != '0) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (flush_busy[owner_ring] || flush_waiting || (!hold && (owner_yield || owner_slots))) begin
          state_next = IDLE;
        end else if (!owner_slots && region_checked) begin
          state_next = region_empty ? IDLE : RUN;
        end
      end
      RUN: begin
        if (stop) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          state_next = IDLE;
        end
      end
      FLUSH_START: begin
        state_next = (record_segments == '0) ? FLUSH_DRAIN : FLUSH_RUN;
      end
      FLUSH_RUN: begin
        if (step && source_position[3] && remaining == 7'd1) begin
          state_next = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        if (release_idle) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      turn <= '0;
      turn_ring <= '0;
    end else begin
      state <= state_next;
      turn <= turn + 2'd1;
      if ((state == WAIT || state == DRAIN) && state_next == IDLE) begin
        turn_ring <= owner_ring + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      owner_ring <= (flush_ready != '0) ? flush_pick : squeeze_pick;
      urgent <= arrival_waiting;
    end
  end

  // A ring on which a pass for a waiting arrival freed nothing is not held again for 64
  // cycles. Otherwise its requests would pass one at a time while no segment comes back.
  logic rest_start;

  assign resting = rest_count != '0;
  assign rest_start = (state == WAIT || state == DRAIN) && state_next == IDLE && urgent && !freed;

  always_ff @(posedge clk) begin
    if (reset) begin
      rest_count <= '0;
    end else if (rest_start) begin
      rest_count <= 7'd64;
    end else if (resting) begin
      rest_count <= rest_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rest_start) begin
      rest_ring <= owner_ring;
    end
  end

  // The source row is also kept one-hot, which selects its valid bits without a decoder.
  // Its 128 flops load through a clock gate, to keep the step off their data inputs.
  logic                  select_load;
  logic                  select_clk;
  logic [2*SEGMENTS-1:0] start_select;
  logic [2*SEGMENTS-1:0] link_select;
  logic [2*SEGMENTS-1:0] head_select;

  assign start_select = (2*SEGMENTS)'(1) << {start_source_segment, start_source_position[3]};
  assign link_select = (2*SEGMENTS)'(1) << {link_read_next, 1'b0};
  assign head_select = (2*SEGMENTS)'(1) << {record_head, 1'b0};
  assign select_load = (state == WAIT && state_next != RUN) || state == FLUSH_START || step;

  umq_clock_gate select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    case (state)
      WAIT: begin
        valid_select <= start_select;
      end
      FLUSH_START: begin
        valid_select <= head_select;
      end
      default: begin
        valid_select <= source_position[3] ? link_select : valid_select << 1;
      end
    endcase
  end

  // Walk pointers
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        freed <= 1'b0;
      end
      WAIT: begin
        if (state_next != RUN) begin
          destination_segment <= start_segment;
          destination_position <= start_position;
          source_segment <= start_source_segment;
          source_position <= start_source_position;
          end_position <= region_end;
          scan_start <= snap_scan_position;
          resumed <= resume;
        end
        placed <= 1'b0;
      end
      RUN: begin
        if (step) begin
          if (need_read) begin
            placed <= 1'b1;
          end
          if (unlinking) begin
            freed <= 1'b1;
          end
          if (!crossing) begin
            destination_position <= {destination_position[POSITION_BITS-1:4], offset_sum[3:0]};
          end else if (destination_segment != source_segment) begin
            destination_segment <= source_segment;
            destination_position <= {source_position[POSITION_BITS-1:4], offset_sum[3:0]};
          end else begin
            destination_segment <= link_read_next;
            destination_position <= {link_read_sequence, 4'd0};
          end
          if (!source_position[3]) begin
            source_position <= {source_position[POSITION_BITS-1:4], 1'b1, 3'd0};
          end else if (unlinking) begin
            source_segment <= link_read_next;
            source_position <= {source_position[POSITION_BITS-1:4], 4'd0};
            end_position <= end_position - POSITION_BITS'(16);
          end else begin
            source_segment <= link_read_next;
            source_position <= {link_read_sequence, 4'd0};
          end
        end
      end
      FLUSH_START: begin
        source_segment <= record_head;
        source_position <= '0;
        remaining <= record_segments;
      end
      FLUSH_RUN: begin
        if (step) begin
          source_position[3] <= !source_position[3];
          if (source_position[3]) begin
            source_segment <= link_read_next;
            remaining <= remaining - 1'b1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Rows in flight: read, compare and select stages
  logic [2:0]               track_valid;
  logic [2:0]               track_flush;
  logic [2:0][BANKS-1:0]    track_bits;
  logic [2:0][2:0]          track_offset;
  logic [2:0][ROW_BITS-1:0] track_first_row;
  logic [2:0][ROW_BITS-1:0] track_second_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[1:0], step && need_read};
    end
  end

  always_ff @(posedge clk) begin
    track_flush <= {track_flush[1:0], state == FLUSH_RUN};
    track_bits[0] <= source_bits;
    track_offset[0] <= offset[2:0];
    track_first_row[0] <= first_row;
    track_second_row[0] <= second_row;
    for (int stage = 1; stage < 3; stage++) begin
      track_bits[stage] <= track_bits[stage - 1];
      track_offset[stage] <= track_offset[stage - 1];
      track_first_row[stage] <= track_first_row[stage - 1];
      track_second_row[stage] <= track_second_row[stage - 1];
    end
  end

  assign pipeline_empty = track_valid == '0;

  // Compaction and rotation: the k-th valid lane goes to bank (offset + k) mod 8
  logic [BANKS-1:0]       route_valid;
  logic [BANKS-1:0][63:0] route_data;
  logic [ROW_BITS-1:0]    route_row [BANKS];

  always_comb begin
    logic [2:0] rank;
    logic [2:0] bank;
    route_valid = '0;
    route_data = '0;
    rank = '0;
    for (int lane = 0; lane < BANKS; lane++) begin
      bank = track_offset[2] + rank;
      if (track_bits[2][lane]) begin
        route_valid[bank] = track_valid[2] && !track_flush[2];
        route_data[bank] = row_words[lane];
        rank = rank + 3'd1;
      end
    end
    for (int target = 0; target < BANKS; target++) begin
      route_row[target] = (3'(target) >= track_offset[2]) ? track_first_row[2] : track_second_row[2];
    end
  end

  // Write buffers, two entries per bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : write_buffer
    logic [ROW_BITS-1:0] buffer_row  [2];
    logic [63:0]         buffer_data [2];
    logic                buffer_head;
    logic                push_entry;

    assign push_entry = buffer_head ^ buffer_count[bank][0];

    for (genvar entry = 0; entry < 2; entry++) begin : buffer_entry
      logic entry_write;
      logic entry_clk;

      assign entry_write = route_valid[bank] && push_entry == 1'(entry);

      umq_clock_gate gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [ROW_BITS-1:0] entry_row;
      logic [63:0]         entry_data;

      always_ff @(posedge entry_clk) begin
        entry_row <= route_row[bank];
        entry_data <= route_data[bank];
      end

      assign buffer_row[entry] = entry_row;
      assign buffer_data[entry] = entry_data;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_head <= 1'b0;
        buffer_count[bank] <= '0;
        reserved[bank] <= '0;
      end else begin
        buffer_head <= buffer_head ^ drain_taken[bank];
        buffer_count[bank] <= buffer_count[bank] + 2'(route_valid[bank]) - 2'(drain_taken[bank]);
        reserved[bank] <= reserved[bank] + 2'(state == RUN && step && source_banks[bank])
                          - 2'(drain_taken[bank]);
      end
    end

    assign drain_valid[bank] = buffer_count[bank] != '0;
    assign drain_row[bank] = buffer_row[buffer_head];
    assign drain_data[bank] = buffer_data[buffer_head];
  end

  always_comb begin
    buffers_empty = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (buffer_count[bank] != '0) begin
        buffers_empty = 1'b0;
      end
    end
  end

  // Flushed slots are freed one per cycle, from a register
  logic [SLOT_BITS-1:0] flush_slots [BANKS];
  logic [2:0]           free_lane;

  always_comb begin
    free_lane = '0;
    for (int lane = BANKS - 1; lane >= 0; lane--) begin
      if (flush_mask[lane]) begin
        free_lane = 3'(lane);
      end
    end
  end

  assign release_idle = pipeline_empty && flush_mask == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free_valid <= 1'b0;
    end else begin
      slot_free_valid <= flush_mask != '0;
    end
  end

  always_ff @(posedge clk) begin
    slot_free <= flush_slots[free_lane];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_mask <= '0;
    end else if (track_valid[2] && track_flush[2]) begin
      flush_mask <= track_bits[2];
    end else begin
      flush_mask <= flush_mask & ~(BANKS'(1) << free_lane);
    end
  end

  always_ff @(posedge clk) begin
    if (track_valid[2] && track_flush[2]) begin
      for (int lane = 0; lane < BANKS; lane++) begin
        flush_slots[lane] <= row_words[lane][SLOT_BITS-1:0];
      end
    end
  end

endmodule
