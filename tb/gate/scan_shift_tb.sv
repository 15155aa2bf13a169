// Scan shift through every chain of the gate netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CHAINS = 8;
  // The cells have no delay, so the shift runs at the functional rates. The clocks must differ,
  // so that a chain shifting on the wrong one fails.
  localparam real CLK_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.37;
  localparam int MARGIN = 16;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        arr_ready;
  logic        req_ready;
  logic        res_valid;
  logic [7:0]  res_id;
  logic        res_hit;
  logic [1:0]  res_flags;
  logic [31:0] res_handle;
  logic [19:0] res_source;
  logic [31:0] res_tag;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

  // Functional inputs stay idle, resets released
  umq dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .arr_valid      (1'b0),
    .arr_ready      (arr_ready),
    .arr_ring       (5'd0),
    .arr_source     (20'd0),
    .arr_tag        (32'd0),
    .arr_flags      (2'd0),
    .arr_handle     (32'd0),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_ring       (5'd0),
    .req_source     (20'd0),
    .req_any_source (1'b0),
    .req_tag        (32'd0),
    .req_tag_mask   (32'd0),
    .req_id         (8'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_id         (res_id),
    .res_hit        (res_hit),
    .res_flags      (res_flags),
    .res_handle     (res_handle),
    .res_source     (res_source),
    .res_tag        (res_tag),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Chains from the chain list
  int chains;
  int length [MAX_CHAINS];
  int invert [MAX_CHAINS];
  int ring_clock [MAX_CHAINS];
  int passed = 0;
  int finished = 0;

  // Walking one, then alternating bits, then a pseudo-random run, then zeros to drain
  function automatic bit stimulus(int chain, int cycle);
    int part = length[chain] + MARGIN;
    int mixed;
    if (cycle < part) begin
      return cycle == 0;
    end
    if (cycle < 2 * part) begin
      return cycle[0];
    end
    if (cycle < 3 * part) begin
      mixed = (cycle * 1103515245 + chain * 12345) >>> 7;
      return mixed[3] ^ mixed[11];
    end
    return 1'b0;
  endfunction

  task automatic shift_chain(int chain);
    int cycles = 4 * (length[chain] + MARGIN);
    int checked = 0;
    int errors = 0;
    int first_error = -1;
    bit expected;
    bit first_seen;
    bit first_expected;

    // Sample after each rising edge and drive the next bit for the following one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (ring_clock[chain]) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end
      if (cycle >= length[chain]) begin
        expected = stimulus(chain, cycle - length[chain]) ^ invert[chain][0];
        checked++;
        if (scan_out[chain] !== expected) begin
          if (errors == 0) begin
            first_error = cycle;
            first_seen = scan_out[chain];
            first_expected = expected;
          end
          errors++;
        end
      end
      scan_in[chain] = stimulus(chain, cycle);
    end

    // Labels are picked inside $display, because string locals of a forked automatic task
    // were shared between the chains under Verilator 5.046
    if (errors == 0) begin
      passed++;
      $display("PASS chain %0d  %s  %0d flops  %s  %0d bits checked", chain,
               ring_clock[chain] != 0 ? "ring_clk" : "clk", length[chain],
               invert[chain] != 0 ? "inverting" : "non-inverting", checked);
    end else begin
      $display("FAIL chain %0d  %s  %0d flops  %s  %0d of %0d bits wrong, first at shift %0d: scan_out %0d, expected %0d",
               chain, ring_clock[chain] != 0 ? "ring_clk" : "clk", length[chain],
               invert[chain] != 0 ? "inverting" : "non-inverting", errors, checked, first_error,
               first_seen, first_expected);
    end
    finished++;
  endtask

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN FAIL no chain list given (+chains=N, at most %0d)", MAX_CHAINS);
      $fatal(1);
    end
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          !$value$plusargs($sformatf("ring_clock%0d=%%d", chain), ring_clock[chain]) ||
          length[chain] < 1) begin
        $display("SCAN FAIL chain %0d has no length, polarity or clock", chain);
        $fatal(1);
      end
    end

    for (int chain = 0; chain < chains; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait (finished == chains);

    if (passed == chains) begin
      $display("SCAN PASS %0d of %0d chains", passed, chains);
      $finish;
    end else begin
      $display("SCAN FAIL %0d of %0d chains", chains - passed, chains);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #1ms;
    $display("SCAN FAIL watchdog at %0t", $time);
    $fatal(1);
  end

endmodule
