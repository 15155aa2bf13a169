// Configuration registers and event counters of the queue, in the clk domain.
// An access from the bridge is decoded into register and ring selects in the cycle after
// access_valid, and in the next cycle writes take effect while the read mux and the error
// check are registered for access_done. Each ring's three counters sit behind their own clock
// gate, which opens only for that ring's events, a write that clears one of them, or reset.
module umq_csr #(
  parameter int RINGS = umq_pkg::RINGS
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Access from the bridge
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [15:0]            access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   access_done,
  output logic                   access_error,
  output logic [31:0]            access_read_data,

  // Configuration
  output logic [RINGS-1:0]       ring_enable,
  output logic [6:0]             squeeze_threshold,

  // Status
  input  logic [RINGS-1:0]       flush_busy,
  input  logic [6:0]             free_segments,
  input  logic [10:0]            free_slots,
  input  logic [RINGS-1:0][10:0] ring_count,

  // Events
  input  logic                   arrival_event,
  input  logic [4:0]             arrival_event_ring,
  input  logic                   arrival_event_dropped,
  input  logic                   result_event,
  input  logic [4:0]             result_event_ring,
  input  logic                   result_event_hit,
  input  logic                   result_event_invalid
);

  localparam logic [31:0] IDENTITY = {16'h554D, 8'd1, 8'(RINGS)};

  // Decode
  logic [7:0]       page;
  logic [7:0]       index;
  logic [RINGS-1:0] ring_match;
  logic             ring_valid;

  assign page = access_address[15:8];
  assign index = access_address[7:0];

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      ring_match[ring] = (index == 8'(ring));
    end
  end

  assign ring_valid = |ring_match;

  logic             decode_valid;
  logic             decode_write;
  logic             select_id;
  logic             select_config;
  logic             select_status;
  logic             select_dropped;
  logic             select_invalid;
  logic             select_control;
  logic             select_arrivals;
  logic             select_hits;
  logic             select_misses;
  logic             select_count;
  logic [RINGS-1:0] select_ring;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= access_valid;
    end
  end

  // The bridge holds address and write data from access_valid until access_done, so the
  // decode registers and the write path read them without an enable.
  always_ff @(posedge clk) begin
    decode_write <= access_write;
    select_id <= (page == 8'h00) & (index == 8'h00);
    select_config <= (page == 8'h00) & (index == 8'h01);
    select_status <= (page == 8'h00) & (index == 8'h02);
    select_dropped <= (page == 8'h00) & (index == 8'h03);
    select_invalid <= (page == 8'h00) & (index == 8'h04);
    select_control <= (page == 8'h01) & ring_valid;
    select_arrivals <= (page == 8'h02) & ring_valid;
    select_hits <= (page == 8'h03) & ring_valid;
    select_misses <= (page == 8'h04) & ring_valid;
    select_count <= (page == 8'h05) & ring_valid;
    select_ring <= ring_match;
  end

  // Write strobes
  logic write_strobe;
  logic flush_conflict;

  assign write_strobe = decode_valid & decode_write;
  assign flush_conflict = select_control & access_write_data[0] & |(select_ring & flush_busy);

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      squeeze_threshold <= 7'd32;
    end else if (write_strobe & select_config) begin
      squeeze_threshold <= access_write_data[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_enable <= '1;
    end else if (write_strobe & select_control & ~flush_conflict) begin
      for (int ring = 0; ring < RINGS; ring++) begin
        if (select_ring[ring]) begin
          ring_enable[ring] <= access_write_data[0];
        end
      end
    end
  end

  // Global counters
  logic [31:0] dropped;
  logic [31:0] invalid;

  always_ff @(posedge clk) begin
    if (reset | (write_strobe & select_dropped)) begin
      dropped <= 32'd0;
    end else if (arrival_event & arrival_event_dropped) begin
      dropped <= dropped + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | (write_strobe & select_invalid)) begin
      invalid <= 32'd0;
    end else if (result_event & result_event_invalid) begin
      invalid <= invalid + 32'd1;
    end
  end

  // Ring counters
  logic [RINGS-1:0][31:0] arrivals;
  logic [RINGS-1:0][31:0] hits;
  logic [RINGS-1:0][31:0] misses;
  logic                   counter_write;

  assign counter_write = write_strobe & (select_arrivals | select_hits | select_misses);

  for (genvar ring = 0; ring < RINGS; ring++) begin : ring_counters
    logic        arrival_here;
    logic        result_here;
    logic        write_here;
    logic        counter_clock;
    logic [31:0] arrival_count;
    logic [31:0] hit_count;
    logic [31:0] miss_count;

    assign arrival_here = arrival_event & (arrival_event_ring == 5'(ring));
    assign result_here = result_event & (result_event_ring == 5'(ring));
    assign write_here = counter_write & select_ring[ring];

    umq_clock_gate counter_gate (
      .clk         (clk),
      .enable      (reset | arrival_here | result_here | write_here),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset | (write_here & select_arrivals)) begin
        arrival_count <= 32'd0;
      end else if (arrival_here & ~arrival_event_dropped) begin
        arrival_count <= arrival_count + 32'd1;
      end
      if (reset | (write_here & select_hits)) begin
        hit_count <= 32'd0;
      end else if (result_here & result_event_hit) begin
        hit_count <= hit_count + 32'd1;
      end
      if (reset | (write_here & select_misses)) begin
        miss_count <= 32'd0;
      end else if (result_here & ~result_event_hit & ~result_event_invalid) begin
        miss_count <= miss_count + 32'd1;
      end
    end

    assign arrivals[ring] = arrival_count;
    assign hits[ring] = hit_count;
    assign misses[ring] = miss_count;
  end

  // Read mux
  logic [31:0] ring_arrivals;
  logic [31:0] ring_hits;
  logic [31:0] ring_misses;
  logic [10:0] ring_messages;
  logic [1:0]  ring_control;
  logic [31:0] read_value;

  always_comb begin
    ring_arrivals = 32'd0;
    ring_hits = 32'd0;
    ring_misses = 32'd0;
    ring_messages = 11'd0;
    ring_control = 2'd0;
    for (int ring = 0; ring < RINGS; ring++) begin
      ring_arrivals |= arrivals[ring] & {32{select_ring[ring]}};
      ring_hits |= hits[ring] & {32{select_ring[ring]}};
      ring_misses |= misses[ring] & {32{select_ring[ring]}};
      ring_messages |= ring_count[ring] & {11{select_ring[ring]}};
      ring_control |= {flush_busy[ring], ring_enable[ring]} & {2{select_ring[ring]}};
    end
  end

  always_comb begin
    read_value = 32'd0;
    read_value |= IDENTITY & {32{select_id}};
    read_value |= {25'd0, squeeze_threshold} & {32{select_config}};
    read_value |= {5'd0, free_slots, 9'd0, free_segments} & {32{select_status}};
    read_value |= dropped & {32{select_dropped}};
    read_value |= invalid & {32{select_invalid}};
    read_value |= {30'd0, ring_control} & {32{select_control}};
    read_value |= ring_arrivals & {32{select_arrivals}};
    read_value |= ring_hits & {32{select_hits}};
    read_value |= ring_misses & {32{select_misses}};
    read_value |= {21'd0, ring_messages} & {32{select_count}};
  end

  // Response
  logic mapped;
  logic read_only;

  assign mapped = select_id | select_config | select_status | select_dropped | select_invalid
                | select_control | select_arrivals | select_hits | select_misses | select_count;
  assign read_only = select_id | select_status | select_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_error <= ~mapped | (decode_write & (read_only | flush_conflict));
    access_read_data <= read_value;
  end

endmodule
