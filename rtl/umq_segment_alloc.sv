// Segment allocator: free map, two prefetched free segments and the segment link table.
// A free segment is moved from the map into a two-entry prefetch queue ahead of use, so an
// append that needs a segment pops one in the same cycle. Each link entry holds the next
// segment of its ring and that segment's sequence, so following a link also gives the
// position of the next segment.
module umq_segment_alloc
  import umq_pkg::*;
#(
  parameter int RETURNS = 3
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  pop,
  output logic [SEGMENT_BITS-1:0]               pop_segment,

  input  logic [RETURNS-1:0]                    return_valid,
  input  logic [RETURNS-1:0][SEGMENT_BITS-1:0]  return_segment,

  output logic [6:0]                            free_segments,
  output logic [6:0]                            free_after_pop,

  input  logic [1:0]                            link_write,
  input  logic [1:0][SEGMENT_BITS-1:0]          link_write_segment,
  input  logic [1:0][SEGMENT_BITS-1:0]          link_write_next,
  input  logic [1:0][SEQUENCE_BITS-1:0]         link_write_sequence,

  // Link reads: one per scan slot, hit, claim, squeeze and retire
  input  logic [SCANS-1:0][SEGMENT_BITS-1:0]    slot_segment,
  output logic [SCANS-1:0][SEGMENT_BITS-1:0]    slot_next,
  output logic [SCANS-1:0][SEQUENCE_BITS-1:0]   slot_sequence,
  input  logic [SEGMENT_BITS-1:0]               hit_segment,
  output logic [SEGMENT_BITS-1:0]               hit_next,
  output logic [SEQUENCE_BITS-1:0]              hit_sequence,
  input  logic [SEGMENT_BITS-1:0]               claim_segment,
  output logic [SEGMENT_BITS-1:0]               claim_next,
  output logic [SEQUENCE_BITS-1:0]              claim_sequence,
  input  logic [SEGMENT_BITS-1:0]               squeeze_segment,
  output logic [SEGMENT_BITS-1:0]               squeeze_next,
  output logic [SEQUENCE_BITS-1:0]              squeeze_sequence,
  input  logic [SEGMENT_BITS-1:0]               retire_segment,
  output logic [SEGMENT_BITS-1:0]               retire_next
);

  localparam int LINK_BITS = SEGMENT_BITS + SEQUENCE_BITS;
  localparam int LINK_GROUP = 4;
  localparam int LINK_GROUPS = SEGMENTS / LINK_GROUP;

  logic [SEGMENTS-1:0]     free_map;
  logic [SEGMENT_BITS-1:0] prefetch [2];
  logic [1:0]              prefetch_count;

  // Refill from the lowest free segment
  logic                    refill;
  logic [SEGMENT_BITS-1:0] found;
  logic [SEGMENTS-1:0]     found_mask;
  logic [SEGMENTS-1:0]     return_mask;
  logic [1:0]              count_after_pop;
  logic [1:0]              returned;

  assign found = lowest_set(64'(free_map));

  assign refill = (prefetch_count != 2'd2) && (free_map != '0);
  assign found_mask = refill ? (SEGMENTS'(1) << found) : '0;
  assign count_after_pop = prefetch_count - 2'(pop);
  assign pop_segment = prefetch[0];

  always_comb begin
    return_mask = '0;
    returned = '0;
    for (int port = 0; port < RETURNS; port++) begin
      if (return_valid[port]) begin
        return_mask = return_mask | (SEGMENTS'(1) << return_segment[port]);
        returned = returned + 2'd1;
      end
    end
  end

  // Returned segments count for the ready one cycle later, to keep them out of its path
  assign free_after_pop = free_segments - 7'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      prefetch_count <= '0;
      free_segments <= 7'(SEGMENTS);
    end else begin
      free_map <= (free_map & ~found_mask) | return_mask;
      prefetch_count <= count_after_pop + 2'(refill);
      free_segments <= free_after_pop + 7'(returned);
    end
  end

  // Prefetch queue, head in entry 0
  always_ff @(posedge clk) begin
    if (pop) begin
      prefetch[0] <= prefetch[1];
    end
    if (refill) begin
      prefetch[count_after_pop[0]] <= found;
    end
  end

  // Link table, clock-gated in groups of four entries
  logic [LINK_BITS-1:0] links [SEGMENTS];

  for (genvar group = 0; group < LINK_GROUPS; group++) begin : link_group
    logic group_write;
    logic group_clk;

    always_comb begin
      group_write = 1'b0;
      for (int port = 0; port < 2; port++) begin
        if (link_write[port] && link_write_segment[port][SEGMENT_BITS-1:2] == (SEGMENT_BITS - 2)'(group)) begin
          group_write = 1'b1;
        end
      end
    end

    umq_clock_gate gate (
      .clk         (clk),
      .enable      (group_write),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar member = 0; member < LINK_GROUP; member++) begin : entry
      localparam int SEGMENT = group * LINK_GROUP + member;

      logic [LINK_BITS-1:0] link;

      always_ff @(posedge group_clk) begin
        if (link_write[0] && link_write_segment[0] == SEGMENT_BITS'(SEGMENT)) begin
          link <= {link_write_next[0], link_write_sequence[0]};
        end else if (link_write[1] && link_write_segment[1] == SEGMENT_BITS'(SEGMENT)) begin
          link <= {link_write_next[1], link_write_sequence[1]};
        end
      end

      assign links[SEGMENT] = link;
    end
  end

  for (genvar slot = 0; slot < SCANS; slot++) begin : slot_link
    assign {slot_next[slot], slot_sequence[slot]} = links[slot_segment[slot]];
  end
  assign {hit_next, hit_sequence} = links[hit_segment];
  assign {claim_next, claim_sequence} = links[claim_segment];
  assign {squeeze_next, squeeze_sequence} = links[squeeze_segment];
  assign retire_next = links[retire_segment][LINK_BITS-1:SEQUENCE_BITS];

endmodule
