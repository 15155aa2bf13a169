// Append pipeline. A0 is the port register, A1 reads and rewrites the ring record, takes a
// segment when the tail segment is full and a handle slot, and A2 writes the entry bank and
// the handle store, setting the valid bit at the end of the cycle. arr_ready falls while
// fewer than three free segments or slots remain, so an accepted arrival never waits.
module umq_append
  import umq_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            started,

  // Arrival port
  input  logic                            arr_valid,
  output logic                            arr_ready,
  input  logic [4:0]                      arr_ring,
  input  logic [19:0]                     arr_source,
  input  logic [31:0]                     arr_tag,
  input  logic [1:0]                      arr_flags,
  input  logic [31:0]                     arr_handle,

  input  logic [RINGS-1:0]                ring_enable,

  // Ring record
  output logic                            arrival_valid,
  output logic [RING_BITS-1:0]            arrival_ring,
  output logic [RINGS-1:0]                arrival_select,
  input  logic [SEGMENT_BITS-1:0]         tail_segment,
  input  logic [3:0]                      tail_offset,
  input  logic [SEQUENCE_BITS-1:0]        next_sequence,
  input  logic                            has_segment,
  output logic                            append_write,
  output logic                            append_link,
  output logic [SEGMENT_BITS-1:0]         append_new_segment,

  // Segments and slots
  output logic                            segment_pop,
  input  logic [SEGMENT_BITS-1:0]         prefetch_segment,
  input  logic [6:0]                      free_segments_after,
  output logic                            link_write,
  output logic [SEGMENT_BITS-1:0]         link_write_segment,
  output logic [SEGMENT_BITS-1:0]         link_write_next,
  output logic [SEQUENCE_BITS-1:0]        link_write_sequence,
  output logic                            slot_pop,
  input  logic [SLOT_BITS-1:0]            prefetch_slot,
  input  logic [10:0]                     free_slots_after,

  // A2
  output logic                            stored_valid,
  output logic [RING_BITS-1:0]            stored_ring,
  output logic [ENTRY_BITS-1:0]           stored_entry,
  output logic                            arrival_waiting,

  // Counters
  output logic                            arrival_event,
  output logic [4:0]                      arrival_event_ring,
  output logic                            arrival_event_dropped,

  // Squeeze write buffers, drained when the append leaves the bank free
  input  logic [BANKS-1:0]                drain_valid,
  input  logic [BANKS-1:0][ROW_BITS-1:0]  drain_row,
  input  logic [BANKS-1:0][63:0]          drain_data,
  output logic [BANKS-1:0]                drain_taken,

  // Entry and handle bank write ports
  output logic [BANKS-1:0]                entry_write_enable,
  output logic [BANKS-1:0][ROW_BITS-1:0]  entry_write_address,
  output logic [BANKS-1:0][63:0]          entry_write_data,
  output logic [HANDLE_BANKS-1:0]         handle_write_enable,
  output logic [ROW_BITS-1:0]             handle_write_address,
  output logic [63:0]                     handle_write_data,
  output logic [63:0]                     handle_write_mask
);

  // A0 port register. The ring is decoded and checked against its enable here, so A1
  // starts from a one-hot select.
  arrival_t         arrival;
  logic             accept;
  logic             ring_usable;
  logic [RINGS-1:0] port_select;

  assign accept = arr_valid && arr_ready;

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      port_select[ring] = arr_ring == RING_BITS'(ring) && ring_enable[ring];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      arrival <= '{ring: arr_ring, source: arr_source, tag: arr_tag, flags: arr_flags,
                   handle: arr_handle};
      arrival_select <= port_select;
      ring_usable <= port_select != '0;
    end
  end

  assign arrival_ring = arrival.ring;

  // A1 record update
  logic                    needs_segment;
  logic [SEGMENT_BITS-1:0] segment;

  assign needs_segment = tail_offset == '0;
  assign segment = needs_segment ? prefetch_segment : tail_segment;

  assign append_write = arrival_valid && ring_usable;
  assign append_link = needs_segment;
  assign append_new_segment = prefetch_segment;
  assign segment_pop = append_write && needs_segment;
  assign slot_pop = append_write;

  assign link_write = segment_pop && has_segment;
  assign link_write_segment = tail_segment;
  assign link_write_next = prefetch_segment;
  assign link_write_sequence = next_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_event <= 1'b0;
    end else begin
      arrival_event <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_event_ring <= arrival.ring;
    arrival_event_dropped <= !ring_usable;
  end

  // A2 bank and handle writes
  match_word_t          stored_word;
  logic [31:0]          stored_handle;
  logic [SLOT_BITS-1:0] stored_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= append_write;
    end
  end

  always_ff @(posedge clk) begin
    if (append_write) begin
      stored_ring <= arrival.ring;
      stored_entry <= {segment, tail_offset};
      stored_word <= '{tag: arrival.tag, source: arrival.source, flags: arrival.flags,
                       slot: prefetch_slot};
      stored_handle <= arrival.handle;
      stored_slot <= prefetch_slot;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic append_here;
      append_here = stored_valid && stored_entry[2:0] == 3'(bank);
      drain_taken[bank] = drain_valid[bank] && !append_here;
      entry_write_enable[bank] = append_here || drain_valid[bank];
      entry_write_address[bank] = append_here ? stored_entry[ENTRY_BITS-1:3] : drain_row[bank];
      entry_write_data[bank] = append_here ? stored_word : drain_data[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < HANDLE_BANKS; bank++) begin
      handle_write_enable[bank] = stored_valid && stored_slot[2:1] == 2'(bank);
    end
  end

  assign handle_write_address = stored_slot[SLOT_BITS-1:3];
  assign handle_write_data = {stored_handle, stored_handle};
  assign handle_write_mask = stored_slot[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  // Ready and reserve. The arrival accepted at this edge is counted as if it took a
  // segment and a slot, because its ring is known only in A1.
  logic ready;
  logic segment_room;
  logic slot_room;
  logic segment_short;

  assign segment_room = accept ? free_segments_after >= 7'(RESERVE + 1) : free_segments_after >= 7'(RESERVE);
  assign slot_room = accept ? free_slots_after >= 11'(RESERVE + 1) : free_slots_after >= 11'(RESERVE);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      segment_short <= 1'b0;
      arrival_waiting <= 1'b0;
    end else begin
      ready <= started && segment_room && slot_room;
      segment_short <= !segment_room;
      arrival_waiting <= arr_valid && !arr_ready && segment_short;
    end
  end

  // The ready flop clears only at the edge after the synchronized reset rises, and an arrival
  // taken at that edge would be lost in A0. The reset therefore masks the port at once.
  assign arr_ready = ready && !reset;

endmodule
