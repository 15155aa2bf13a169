// Power-on reset of the gate netlist in four-state simulation: control outputs must be known
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CLK_EDGES = 8;
  localparam int RESET_RING_EDGES = 6;
  localparam int WINDOW_CLK_EDGES = 600;
  localparam int DEFINED_FROM_EDGE = 3;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         ring_clk = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         arr_valid = 1'b0;
  wire        arr_ready;
  reg  [4:0]  arr_ring = 5'd0;
  reg  [19:0] arr_source = 20'd0;
  reg  [31:0] arr_tag = 32'd0;
  reg  [1:0]  arr_flags = 2'd0;
  reg  [31:0] arr_handle = 32'd0;
  reg         req_valid = 1'b0;
  wire        req_ready;
  reg  [4:0]  req_ring = 5'd0;
  reg  [19:0] req_source = 20'd0;
  reg         req_any_source = 1'b0;
  reg  [31:0] req_tag = 32'd0;
  reg  [31:0] req_tag_mask = 32'd0;
  reg  [7:0]  req_id = 8'd0;
  wire        res_valid;
  reg         res_ready = 1'b1;
  wire [7:0]  res_id;
  wire        res_hit;
  wire [1:0]  res_flags;
  wire [31:0] res_handle;
  wire [19:0] res_source;
  wire [31:0] res_tag;
  reg         ring_in_valid = 1'b0;
  reg  [15:0] ring_in_data = 16'd0;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire [7:0]  scan_out;

  umq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .arr_valid      (arr_valid),
    .arr_ready      (arr_ready),
    .arr_ring       (arr_ring),
    .arr_source     (arr_source),
    .arr_tag        (arr_tag),
    .arr_flags      (arr_flags),
    .arr_handle     (arr_handle),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_ring       (req_ring),
    .req_source     (req_source),
    .req_any_source (req_any_source),
    .req_tag        (req_tag),
    .req_tag_mask   (req_tag_mask),
    .req_id         (req_id),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_id         (res_id),
    .res_hit        (res_hit),
    .res_flags      (res_flags),
    .res_handle     (res_handle),
    .res_source     (res_source),
    .res_tag        (res_tag),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks at 1.111 ns and 5 ns with unrelated phase
  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // Edge counts from the start, at which both resets are low
  integer clk_edges = 0;
  integer ring_edges = 0;
  integer clk_edges_released = -1;
  integer ring_edges_released = -1;

  always @(posedge clk) clk_edges = clk_edges + 1;
  always @(posedge ring_clk) ring_edges = ring_edges + 1;

  // Unknown outputs
  integer unknowns = 0;
  integer samples = 0;
  reg [10:0] reported = 11'd0;

  // The first unknown value of each output is printed with its time
  `define CHECK_KNOWN(index, signal, clock, edge_count) \
    if ($isunknown(signal)) begin \
      unknowns = unknowns + 1; \
      if (!reported[index]) begin \
        reported[index] = 1'b1; \
        $display("UNKNOWN %0s = %b at %.3f ns, after %0s edge %0d from the start", `"signal`", signal, \
                 $realtime, clock, edge_count); \
      end \
    end

  // Outputs of each interface are sampled half a period after its rising edge
  always @(negedge clk) begin
    if (clk_edges >= DEFINED_FROM_EDGE) begin
      samples = samples + 1;
      `CHECK_KNOWN(0, arr_ready, "clk", clk_edges)
      `CHECK_KNOWN(1, req_ready, "clk", clk_edges)
      `CHECK_KNOWN(2, res_valid, "clk", clk_edges)
      if (res_valid === 1'b1) begin
        `CHECK_KNOWN(3, res_id, "clk", clk_edges)
        `CHECK_KNOWN(4, res_hit, "clk", clk_edges)
        `CHECK_KNOWN(5, res_flags, "clk", clk_edges)
        `CHECK_KNOWN(6, res_handle, "clk", clk_edges)
        `CHECK_KNOWN(7, res_source, "clk", clk_edges)
        `CHECK_KNOWN(8, res_tag, "clk", clk_edges)
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= DEFINED_FROM_EDGE) begin
      samples = samples + 1;
      `CHECK_KNOWN(9, ring_out_valid, "ring_clk", ring_edges)
      if (ring_out_valid === 1'b1) begin
        `CHECK_KNOWN(10, ring_out_data, "ring_clk", ring_edges)
      end
    end
  end

  // Edges at which the readies first rose, for the log
  integer arr_ready_edge = -1;
  integer req_ready_edge = -1;
  integer results = 0;
  integer responses = 0;

  always @(negedge clk) begin
    if (clk_edges_released >= 0 && arr_ready === 1'b1 && arr_ready_edge < 0) begin
      arr_ready_edge = clk_edges - clk_edges_released;
    end
    if (clk_edges_released >= 0 && req_ready === 1'b1 && req_ready_edge < 0) begin
      req_ready_edge = clk_edges - clk_edges_released;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      results = results + 1;
      $display("result id %0d hit %b flags %b handle %h source %h tag %h", res_id, res_hit, res_flags,
               res_handle, res_source, res_tag);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      responses = responses + 1;
      $display("ring output flit %h", ring_out_data);
    end
  end

  // Transfers, driven half a period before the edge that takes them
  task arrive(input [4:0] ring, input [31:0] tag);
    begin
      @(negedge clk);
      arr_valid = 1'b1;
      arr_ring = ring;
      arr_source = {15'd0, ring};
      arr_tag = tag;
      arr_flags = 2'd1;
      arr_handle = ~tag;
      while (arr_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
      arr_valid = 1'b0;
    end
  endtask

  task request(input [4:0] ring, input [31:0] tag, input [7:0] id);
    begin
      @(negedge clk);
      req_valid = 1'b1;
      req_ring = ring;
      req_source = {15'd0, ring};
      req_any_source = 1'b0;
      req_tag = tag;
      req_tag_mask = 32'hffff_ffff;
      req_id = id;
      while (req_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
      req_valid = 1'b0;
    end
  endtask

  // Register read with kind 0 and hop count 0, then the address and two data flits
  task ring_read(input [15:0] address);
    integer flit;
    begin
      for (flit = 0; flit < 4; flit = flit + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = flit == 1 ? address : 16'h0000;
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'h0000;
    end
  endtask

  // Resets
  initial begin
    wait (clk_edges == RESET_CLK_EDGES);
    #0.3 rst_n = 1'b1;
    clk_edges_released = clk_edges;
  end

  initial begin
    wait (ring_edges == RESET_RING_EDGES);
    #0.9 ring_rst_n = 1'b1;
    ring_edges_released = ring_edges;
  end

  // Traffic after the readies rise, then the rest of the window idle
  initial begin
    wait (clk_edges_released >= 0 && arr_ready === 1'b1 && req_ready === 1'b1);
    arrive(5'd0, 32'h0000_1000);
    arrive(5'd1, 32'h0000_1001);
    arrive(5'd2, 32'h0000_1002);
    request(5'd1, 32'h0000_1001, 8'd1);
    request(5'd3, 32'h0000_1003, 8'd2);
    request(5'd0, 32'h0000_1000, 8'd3);
  end

  initial begin
    wait (ring_edges_released >= 0 && ring_edges >= ring_edges_released + 30);
    ring_read(16'h0000);
    repeat (20) @(negedge ring_clk);
    ring_read(16'h0002);
  end

  initial begin
    wait (clk_edges_released >= 0 && clk_edges >= clk_edges_released + WINDOW_CLK_EDGES);
    @(negedge clk);
    $display("rst_n rose after clk edge %0d, ring_rst_n after ring_clk edge %0d", clk_edges_released,
             ring_edges_released);
    $display("arr_ready first high after clk edge %0d from release, req_ready after %0d (-1 never)",
             arr_ready_edge, req_ready_edge);
    $display("%0d results taken, %0d ring output flits, %0d samples", results, responses, samples);
    if (unknowns == 0 && samples > 0) begin
      $display("RESET PASS no unknown control output in %0d clk edges after reset", WINDOW_CLK_EDGES);
      $finish;
    end else begin
      $display("RESET FAIL %0d unknown samples", unknowns);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #10000;
    $display("RESET FAIL watchdog at %.3f ns", $realtime);
    $fatal(1);
  end

endmodule
