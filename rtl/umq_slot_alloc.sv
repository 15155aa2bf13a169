// Handle slot allocator: a map of free slots and a queue of four slots found ahead of use.
// The search takes two stages: the first picks a 32-slot group that still has a free slot,
// the second takes the lowest free slot of that group into the queue, one slot per cycle.
// The first stage counts the slot being taken by the second as already gone, so a group
// with one free slot is not picked twice, and the group that the second stage searches
// therefore always has a free slot. The group is carried as a one-hot word, so the second
// stage needs no decoder.
module umq_slot_alloc
  import umq_pkg::*;
#(
  parameter int FREES = 2
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           pop,
  output logic [SLOT_BITS-1:0]           pop_slot,

  input  logic [FREES-1:0]               free_valid,
  input  logic [FREES-1:0][SLOT_BITS-1:0] free_slot,

  output logic [10:0]                    free_slots,
  output logic [10:0]                    free_after_pop
);

  localparam int GROUP = 32;
  localparam int GROUPS = SLOTS / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int DEPTH = 4;

  logic [GROUP-1:0] free_map [GROUPS];

  // Stage one: group choice
  logic [GROUPS-1:0]     group_one;
  logic [GROUPS-1:0]     group_two;
  logic [GROUPS-1:0]     group_usable;
  logic                  search_start;
  logic [GROUP_BITS-1:0] start_group;
  logic [GROUPS-1:0]     start_onehot;
  logic                  search_valid;
  logic [GROUP_BITS-1:0] search_group;
  logic [GROUPS-1:0]     search_onehot;
  logic [2:0]            queue_count;

  // One and two free slots per group, combined as a tree of pairs
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [GROUP-1:0] one;
      logic [GROUP-1:0] two;
      one = free_map[group];
      two = '0;
      for (int level = 0; level < 5; level++) begin
        for (int node = 0; node < (GROUP / 2 >> level); node++) begin
          two[node] = two[2 * node] | two[2 * node + 1] | (one[2 * node] & one[2 * node + 1]);
          one[node] = one[2 * node] | one[2 * node + 1];
        end
      end
      group_one[group] = one[0];
      group_two[group] = two[0];
    end
  end

  assign group_usable = (group_one & ~search_onehot) | (group_two & search_onehot);
  assign start_group = GROUP_BITS'(lowest_set(64'(group_usable)));
  assign start_onehot = group_usable & ~(group_usable - GROUPS'(1));

  assign search_start = (group_usable != '0) && (queue_count + 3'(search_valid) <= 3'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
      search_onehot <= '0;
    end else begin
      search_valid <= search_start;
      search_onehot <= search_start ? start_onehot : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      search_group <= start_group;
    end
  end

  // Stage two: lowest free slot of the group
  logic [GROUP-1:0]     search_bits;
  logic [GROUP-1:0]     bit_onehot;
  logic [4:0]           search_bit;
  logic                 push;
  logic [SLOT_BITS-1:0] push_slot;

  always_comb begin
    search_bits = '0;
    for (int group = 0; group < GROUPS; group++) begin
      search_bits = search_bits | (free_map[group] & {GROUP{search_onehot[group]}});
    end
  end

  assign search_bit = 5'(lowest_set(64'(search_bits)));
  assign bit_onehot = search_bits & ~(search_bits - GROUP'(1));

  assign push = search_valid;
  assign push_slot = {search_group, search_bit};

  // Slot queue, head in entry 0
  logic [SLOT_BITS-1:0] queue [DEPTH];
  logic [2:0]           count_after_pop;

  assign count_after_pop = queue_count - 3'(pop);
  assign pop_slot = queue[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= count_after_pop + 3'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int index = 0; index < DEPTH - 1; index++) begin
        queue[index] <= queue[index + 1];
      end
    end
    if (push) begin
      queue[count_after_pop[1:0]] <= push_slot;
    end
  end

  // Free count
  logic [1:0] freed;

  always_comb begin
    freed = '0;
    for (int port = 0; port < FREES; port++) begin
      freed = freed + 2'(free_valid[port]);
    end
  end

  // Freed slots count for the ready one cycle later, to keep them out of its path
  assign free_after_pop = free_slots - 11'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_slots <= 11'(SLOTS);
    end else begin
      free_slots <= free_after_pop + 11'(freed);
    end
  end

  // Map, clock-gated per group
  for (genvar group = 0; group < GROUPS; group++) begin : map_group
    logic [GROUP-1:0] take_mask;
    logic [GROUP-1:0] give_mask;
    logic             group_change;
    logic             group_clk;

    always_comb begin
      take_mask = search_onehot[group] ? bit_onehot : '0;
      give_mask = '0;
      for (int port = 0; port < FREES; port++) begin
        if (free_valid[port] && free_slot[port][SLOT_BITS-1:5] == GROUP_BITS'(group)) begin
          give_mask[free_slot[port][4:0]] = 1'b1;
        end
      end
    end

    assign group_change = reset || search_onehot[group] || (give_mask != '0);

    umq_clock_gate gate (
      .clk         (clk),
      .enable      (group_change),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [GROUP-1:0] group_free;

    always_ff @(posedge group_clk) begin
      if (reset) begin
        group_free <= '1;
      end else begin
        group_free <= (group_free & ~take_mask) | give_mask;
      end
    end

    assign free_map[group] = group_free;
  end

endmodule
