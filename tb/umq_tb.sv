// Self-checking top-level testbench of the unexpected-message queue
module umq_tb;

  import umq_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h0003;
  localparam logic [15:0] ADDRESS_INVALID = 16'h0004;
  localparam logic [15:0] ADDRESS_RING_CTRL = 16'h0100;
  localparam logic [15:0] ADDRESS_RING_ARRIVALS = 16'h0200;
  localparam logic [15:0] ADDRESS_RING_HITS = 16'h0300;
  localparam logic [15:0] ADDRESS_RING_MISSES = 16'h0400;
  localparam logic [15:0] ADDRESS_RING_COUNT = 16'h0500;

  // Frame kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_WRITE_RESPONSE = 2'd3;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.37;
  localparam int RING_TIMEOUT = 400;
  localparam int CONFIG_RESET_VALUE = 32;

  // res_ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        arr_valid = 1'b0;
  logic        arr_ready;
  logic [4:0]  arr_ring = '0;
  logic [19:0] arr_source = '0;
  logic [31:0] arr_tag = '0;
  logic [1:0]  arr_flags = '0;
  logic [31:0] arr_handle = '0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [4:0]  req_ring = '0;
  logic [19:0] req_source = '0;
  logic        req_any_source = 1'b0;
  logic [31:0] req_tag = '0;
  logic [31:0] req_tag_mask = '0;
  logic [7:0]  req_id = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [7:0]  res_id;
  logic        res_hit;
  logic [1:0]  res_flags;
  logic [31:0] res_handle;
  logic [19:0] res_source;
  logic [31:0] res_tag;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 1.111;
  int rings = 0;
  int unsigned watchdog_cycles = 200000;
  umq_ref_model model = null;
  bit failed = 1'b0;
  bit [31:0] random_state = 32'h1234_5678;

  // Each counter is stepped just before its rising edge, so every process woken by the edge
  // sees the new number.
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (clk edge %0d, %0.3f ns)", reason, cycle, $realtime);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  // Clocks
  initial begin : clock_source
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin : ring_clock_source
    #(RING_PHASE_NS);
    forever begin
      ring_cycle = ring_cycle + 1;
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Stimulus queues

  typedef struct {
    arrival_t    arrival;
    int unsigned not_before;
    int          chase_lag;
  } arrival_item_t;

  typedef struct {
    request_t    request;
    int unsigned not_before;
    bit          has_id;
  } request_item_t;

  arrival_item_t arrival_queue[$];
  request_item_t request_queue[$];
  bit arrival_pause = 1'b0;
  bit request_pause = 1'b0;
  int res_ready_mode = READY_ALWAYS;
  int res_ready_percent = 50;
  int unsigned handle_serial = 0;

  // Request identifiers stay busy from their assignment until the result is taken
  bit id_busy [256];
  bit id_in_flight [256];
  result_t expected [256];
  int unsigned accepted_edge [256];
  int accepted_ring [256];
  int unsigned result_latency [256];
  int id_pointer = 0;
  int outstanding = 0;

  initial begin
    for (int id = 0; id < 256; id++) begin
      id_busy[id] = 1'b0;
      id_in_flight[id] = 1'b0;
      expected[id] = '0;
      accepted_edge[id] = 0;
      accepted_ring[id] = 0;
      result_latency[id] = 0;
    end
  end

  function automatic int take_id();
    for (int step = 0; step < 256; step++) begin
      int id;
      id = (id_pointer + step) % 256;
      if (!id_busy[id]) begin
        id_busy[id] = 1'b1;
        id_pointer = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] next_handle();
    handle_serial++;
    return (handle_serial * 32'h9e37_79b1) ^ 32'h5a5a_0000;
  endfunction

  // Scoreboard state
  bit checking = 1'b0;
  int unsigned reset_edges = 0;
  int unsigned release_edges = 1000;
  realtime release_edge8_time = 0;
  int unsigned first_arrival_after_reset = 0;
  int unsigned first_request_after_reset = 0;

  int unsigned arrivals_accepted = 0;
  int unsigned requests_accepted = 0;
  int unsigned results_taken = 0;
  int unsigned last_arrival_edge = 0;
  int unsigned last_request_edge = 0;
  int unsigned last_result_latency = 0;
  int unsigned arrival_offer_edge = 0;
  int unsigned max_arrival_wait = 0;
  int unsigned request_ready_low_edges = 0;

  int unsigned window_start = 0;
  int unsigned window_end = 0;
  int unsigned window_arrivals = 0;
  int unsigned window_requests = 0;
  int unsigned window_results = 0;
  int unsigned window_latency_min = 0;
  int unsigned window_latency_max = 0;

  bit result_held = 1'b0;
  result_t held_result = '0;

  // Inputs change on the falling clk edge, away from the edge that samples them
  always @(negedge clk) begin
    if (arrival_queue.size() != 0 && !arrival_pause && cycle + 1 >= arrival_queue[0].not_before) begin
      arr_valid <= 1'b1;
      arr_ring <= arrival_queue[0].arrival.ring;
      arr_source <= arrival_queue[0].arrival.source;
      arr_tag <= arrival_queue[0].arrival.tag;
      arr_flags <= arrival_queue[0].arrival.flags;
      arr_handle <= arrival_queue[0].arrival.handle;
      if (arrival_offer_edge == 0) begin
        arrival_offer_edge = cycle + 1;
      end
    end else begin
      arr_valid <= 1'b0;
    end

    req_valid <= 1'b0;
    if (request_queue.size() != 0 && !request_pause && cycle + 1 >= request_queue[0].not_before) begin
      if (!request_queue[0].has_id) begin
        int id;
        id = take_id();
        if (id >= 0) begin
          request_queue[0].request.id = id[7:0];
          request_queue[0].has_id = 1'b1;
        end
      end
      if (request_queue[0].has_id) begin
        req_valid <= 1'b1;
        req_ring <= request_queue[0].request.ring;
        req_source <= request_queue[0].request.source;
        req_any_source <= request_queue[0].request.any_source;
        req_tag <= request_queue[0].request.tag;
        req_tag_mask <= request_queue[0].request.tag_mask;
        req_id <= request_queue[0].request.id;
      end
    end

    case (res_ready_mode)
      READY_RANDOM: res_ready <= random_below(100) < res_ready_percent;
      READY_LOW: res_ready <= 1'b0;
      default: res_ready <= 1'b1;
    endcase
  end

  // Monitor and scoreboard (clk)

  always @(posedge clk) begin : monitor
    result_t observed;
    result_t wanted;
    request_t request;
    arrival_t arrival;
    bit request_taken;
    bit arrival_taken;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d clk cycles", watchdog_cycles));
    end

    // Outputs around a reset
    if (!rst_n) begin
      if (reset_edges < 1000000) reset_edges++;
      release_edges = 0;
      result_held = 1'b0;
      if (reset_edges >= 3 && (arr_ready || req_ready || res_valid)) begin
        fail($sformatf("arr_ready %0b req_ready %0b res_valid %0b at clk edge %0d of rst_n low",
                       arr_ready, req_ready, res_valid, reset_edges));
      end
    end else begin
      if (release_edges < 1000000) release_edges++;
      reset_edges = 0;
      if (release_edges == 8) release_edge8_time = $realtime;
      if (release_edges <= 8 && (arr_ready || req_ready)) begin
        fail($sformatf("ready high at clk edge %0d after rst_n release, first transfer is due at edge 9",
                       release_edges));
      end
      if (release_edges == 9 && !(arr_ready && req_ready)) begin
        fail($sformatf("arr_ready %0b req_ready %0b at clk edge 9 after rst_n release",
                       arr_ready, req_ready));
      end
    end

    if (checking) begin
      // Result port
      observed.id = res_id;
      observed.hit = res_hit;
      observed.flags = res_flags;
      observed.handle = res_handle;
      observed.source = res_source;
      observed.tag = res_tag;
      if (result_held && (!res_valid || observed != held_result)) begin
        fail($sformatf("result changed before it was taken: held %s, now valid %0b %s",
                       result_text(held_result), res_valid, result_text(observed)));
      end
      if (res_valid && !id_in_flight[res_id]) begin
        fail($sformatf("result with no request in flight: %s", result_text(observed)));
      end
      if (res_valid && res_ready) begin
        wanted = expected[res_id];
        if (observed != wanted) begin
          fail($sformatf("result mismatch for the request to ring %0d accepted at edge %0d: got %s, expected %s",
                         accepted_ring[res_id], accepted_edge[res_id], result_text(observed), result_text(wanted)));
        end
        id_in_flight[res_id] = 1'b0;
        id_busy[res_id] = 1'b0;
        outstanding--;
        results_taken++;
        result_latency[res_id] = cycle - accepted_edge[res_id];
        last_result_latency = result_latency[res_id];
        if (cycle >= window_start && cycle < window_end) begin
          if (window_results == 0 || last_result_latency < window_latency_min) window_latency_min = last_result_latency;
          if (window_results == 0 || last_result_latency > window_latency_max) window_latency_max = last_result_latency;
          window_results++;
        end
      end
      result_held = res_valid && !res_ready;
      held_result = observed;

      // Transfers of this edge
      request_taken = req_valid && req_ready;
      arrival_taken = arr_valid && arr_ready;
      request.ring = req_ring;
      request.source = req_source;
      request.any_source = req_any_source;
      request.tag = req_tag;
      request.tag_mask = req_tag_mask;
      request.id = req_id;
      arrival.ring = arr_ring;
      arrival.source = arr_source;
      arrival.tag = arr_tag;
      arrival.flags = arr_flags;
      arrival.handle = arr_handle;
      if (rst_n && !req_ready && req_valid) request_ready_low_edges++;

      model.accept_edge(request_taken, request, arrival_taken, arrival, wanted);

      if (request_taken) begin
        if (id_in_flight[req_id]) begin
          fail($sformatf("bench reused request id %0d", req_id));
        end
        expected[req_id] = wanted;
        id_in_flight[req_id] = 1'b1;
        accepted_edge[req_id] = cycle;
        accepted_ring[req_id] = req_ring;
        outstanding++;
        requests_accepted++;
        last_request_edge = cycle;
        if (cycle >= window_start && cycle < window_end) window_requests++;
        if (rst_n && first_request_after_reset == 0) first_request_after_reset = release_edges;
        void'(request_queue.pop_front());
      end

      if (arrival_taken) begin
        arrival_item_t item;
        arrivals_accepted++;
        last_arrival_edge = cycle;
        if (cycle >= window_start && cycle < window_end) window_arrivals++;
        if (arrival_offer_edge != 0 && cycle - arrival_offer_edge > max_arrival_wait) begin
          max_arrival_wait = cycle - arrival_offer_edge;
        end
        arrival_offer_edge = 0;
        if (rst_n && first_arrival_after_reset == 0) first_arrival_after_reset = release_edges;
        item = arrival_queue.pop_front();
        if (item.chase_lag > 0) begin
          run_steps::push_request(item.arrival.ring, item.arrival.source, 1'b0, item.arrival.tag, 32'hffff_ffff,
                       cycle + item.chase_lag);
        end
      end

      // Transfers up to the third edge of a reset are discarded with the queue
      if (!rst_n && reset_edges == 3) begin
        model.reset();
        for (int id = 0; id < 256; id++) begin
          if (id_in_flight[id]) begin
            id_in_flight[id] = 1'b0;
            id_busy[id] = 1'b0;
          end
        end
        outstanding = 0;
        first_arrival_after_reset = 0;
        first_request_after_reset = 0;
      end
    end
  end

  // Register ring master and monitor (ring_clk)

  typedef logic [63:0] frame_t;

  frame_t ring_frames[$];
  frame_t partial_frame = '0;
  int flit_count = 0;
  int unsigned ring_reset_edges = 0;
  int unsigned ring_release_edges = 1000;
  int unsigned frame_first_edge = 0;
  int unsigned ring_release_cycle = 0;
  realtime frame_first_time = 0;
  bit ring_checking = 1'b0;

  always @(posedge ring_clk) begin : ring_monitor
    bit quiet_window;
    if (!ring_rst_n) begin
      if (ring_reset_edges < 1000000) ring_reset_edges++;
      ring_release_edges = 0;
      if (ring_checking && ring_reset_edges >= 4 && ring_out_valid) begin
        fail($sformatf("ring_out_valid high at ring_clk edge %0d of ring_rst_n low", ring_reset_edges));
      end
    end else begin
      if (ring_release_edges < 1000000) ring_release_edges++;
      ring_reset_edges = 0;
    end

    // Frames cut by a ring reset, or finished before its third edge, are dropped
    quiet_window = !ring_rst_n || ring_release_edges <= 1;
    if (ring_out_valid) begin
      partial_frame = {partial_frame[47:0], ring_out_data};
      flit_count++;
      if (flit_count == 4) begin
        if (ring_checking && !quiet_window) ring_frames.push_back(partial_frame);
        flit_count = 0;
      end
    end else if (flit_count != 0) begin
      if (ring_checking && !quiet_window) begin
        fail($sformatf("frame of %0d flits on ring_out", flit_count));
      end
      flit_count = 0;
    end
    if (quiet_window && !ring_out_valid) flit_count = 0;
  end

  function automatic frame_t make_frame(logic [1:0] kind, logic [1:0] status, logic [3:0] hop,
                                        logic [15:0] address, logic [31:0] data);
    return {kind, status, hop, 8'h00, address, data};
  endfunction

  function automatic string frame_text(frame_t frame);
    return $sformatf("%04h %04h %04h %04h", frame[63:48], frame[47:32], frame[31:16], frame[15:0]);
  endfunction

  // One process drives the ring and collects the answers. The tasks further down only hand it work.
  localparam int RING_SEND = 0;
  localparam int RING_RECEIVE = 1;
  localparam int RING_ACCESS = 2;

  int ring_command = RING_SEND;
  bit ring_busy = 1'b0;
  frame_t ring_outgoing[$];
  int ring_timeout = RING_TIMEOUT;
  frame_t ring_answer = '0;
  bit ring_answered = 1'b0;
  bit ring_error = 1'b0;
  logic [31:0] ring_data = '0;

  initial begin : ring_master
    forever begin
      wait (ring_busy);
      if (ring_command == RING_ACCESS && ring_frames.size() != 0) begin
        fail($sformatf("unexpected frame %s on the register ring", frame_text(ring_frames[0])));
      end

      // Flits on falling edges
      if (ring_command != RING_RECEIVE) begin
        foreach (ring_outgoing[index]) begin
          for (int flit = 0; flit < 4; flit++) begin
            @(negedge ring_clk);
            if (index == 0 && flit == 0) begin
              frame_first_edge = ring_cycle + 1 - ring_release_cycle;
              frame_first_time = $realtime + RING_PERIOD_NS / 2.0;
            end
            ring_in_valid = 1'b1;
            ring_in_data = ring_outgoing[index][63 - 16 * flit -: 16];
          end
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end

      if (ring_command != RING_SEND) begin
        ring_answered = 1'b0;
        ring_answer = '0;
        for (int step = 0; step < ring_timeout && !ring_answered; step++) begin
          @(posedge ring_clk);
          if (ring_frames.size() != 0) begin
            ring_answer = ring_frames.pop_front();
            ring_answered = 1'b1;
          end
        end
      end

      if (ring_command == RING_ACCESS) begin
        if (!ring_answered) begin
          fail($sformatf("no response to %s of register %04h", ring_outgoing[0][62] ? "write" : "read",
                         ring_outgoing[0][47:32]));
        end
        check_response(ring_outgoing[0], ring_answer, ring_error, ring_data);
      end
      ring_busy = 1'b0;
    end
  end

  // Response checks
  function automatic void check_response(frame_t sent, frame_t response, output bit error,
                                         output logic [31:0] data);
    logic [1:0] kind;
    kind = sent[63:62];
    error = response[61:60] == 2'd1;
    data = response[31:0];
    if (response[63:62] != (kind == KIND_WRITE ? KIND_WRITE_RESPONSE : KIND_READ_RESPONSE)) begin
      fail($sformatf("response kind %0d to request %s: %s", response[63:62], frame_text(sent),
                     frame_text(response)));
    end
    if (response[61:60] > 2'd1 || response[59:56] != 4'd0 || response[55:48] != 8'd0) begin
      fail($sformatf("response status, hop or reserved field wrong: %s", frame_text(response)));
    end
    if (response[47:32] != sent[47:32]) begin
      fail($sformatf("response address %04h to request %s", response[47:32], frame_text(sent)));
    end
    if (error && data != 0) begin
      fail($sformatf("error response with data %08h", data));
    end
    if (!error && kind == KIND_WRITE && data != sent[31:0]) begin
      fail($sformatf("write response data %08h, written %08h", data, sent[31:0]));
    end
  endfunction

  // Steps and runs are static methods of a class, because Verilator copies a module task into
  // every process that calls it and the build then takes minutes.
  class run_steps;

    static function void push_arrival(int ring, int source, logic [31:0] tag, int flags = 0,
                                         int unsigned at = 0, int chase_lag = 0);
      arrival_item_t item;
      item.arrival.ring = ring[4:0];
      item.arrival.source = source[19:0];
      item.arrival.tag = tag;
      item.arrival.flags = flags[1:0];
      item.arrival.handle = next_handle();
      item.not_before = at;
      item.chase_lag = chase_lag;
      arrival_queue.push_back(item);
    endfunction

    static function void push_request(int ring, int source, bit any_source, logic [31:0] tag,
                                         logic [31:0] tag_mask, int unsigned at = 0);
      request_item_t item;
      item.request.ring = ring[4:0];
      item.request.source = source[19:0];
      item.request.any_source = any_source;
      item.request.tag = tag;
      item.request.tag_mask = tag_mask;
      item.request.id = '0;
      item.not_before = at;
      item.has_id = 1'b0;
      request_queue.push_back(item);
    endfunction

    // Request for the oldest message
    static function void push_take_oldest(int ring, int unsigned at = 0);
      push_request(ring, 0, 1'b1, 32'h0, 32'h0, at);
    endfunction

    // Identifiers of requests that were never accepted are returned here
    static function void clear_stimulus();
      foreach (request_queue[index]) begin
        if (request_queue[index].has_id) id_busy[request_queue[index].request.id] = 1'b0;
      end
      request_queue.delete();
      arrival_queue.delete();
      arrival_offer_edge = 0;
    endfunction

    static task ring_call(int command);
      ring_command = command;
      ring_busy = 1'b1;
      wait (!ring_busy);
    endtask

    static task ring_send_frames(frame_t frames[$]);
      ring_outgoing = frames;
      ring_call(RING_SEND);
    endtask

    static task ring_send(frame_t frame);
      ring_outgoing.delete();
      ring_outgoing.push_back(frame);
      ring_call(RING_SEND);
    endtask

    static task ring_receive(int timeout, output frame_t frame, output bit received);
      ring_timeout = timeout;
      ring_call(RING_RECEIVE);
      frame = ring_answer;
      received = ring_answered;
    endtask

    // Quiet ring
    static task ring_expect_nothing(int ring_cycles, string what);
      repeat (ring_cycles) @(posedge ring_clk);
      if (ring_frames.size() != 0) begin
        fail($sformatf("unexpected frame %s on the register ring %s", frame_text(ring_frames[0]), what));
      end
    endtask

    static task reg_access(bit write, logic [15:0] address, logic [31:0] write_data, output bit error,
                              output logic [31:0] read_data);
      ring_outgoing.delete();
      ring_outgoing.push_back(make_frame(write ? KIND_WRITE : KIND_READ, 2'd0, 4'd0, address,
                                         write ? write_data : 32'h0));
      ring_timeout = RING_TIMEOUT;
      ring_call(RING_ACCESS);
      error = ring_error;
      read_data = ring_data;
    endtask

    static task reg_read(logic [15:0] address, output logic [31:0] data);
      bit error;
      reg_access(1'b0, address, 32'h0, error, data);
      if (error) fail($sformatf("read of register %04h answered with an error", address));
    endtask

    static task reg_write(logic [15:0] address, logic [31:0] data);
      bit error;
      logic [31:0] echo;
      reg_access(1'b1, address, data, error, echo);
      if (error) fail($sformatf("write of register %04h answered with an error", address));
    endtask

    static task reg_expect(logic [15:0] address, logic [31:0] value, logic [31:0] mask, string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (value & mask)) begin
        fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data & mask, value & mask));
      end
    endtask

    static task reg_expect_error(bit write, logic [15:0] address, logic [31:0] data, string what);
      bit error;
      logic [31:0] echo;
      reg_access(write, address, data, error, echo);
      if (!error) begin
        fail($sformatf("%s: %s of %04h not answered with an error", what, write ? "write" : "read", address));
      end
    endtask

    // Common steps

    static task cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task wait_arrivals(int limit, string what);
      int unsigned start;
      start = cycle;
      while (arrival_queue.size() != 0) begin
        @(posedge clk);
        if (cycle - start > limit) fail($sformatf("%s: arrivals not taken within %0d cycles", what, limit));
      end
    endtask

    static task wait_quiet(int limit = 20000, string what = "traffic");
      int unsigned start;
      start = cycle;
      while (arrival_queue.size() != 0 || request_queue.size() != 0 || outstanding != 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          logic [31:0] status;
          string waiting;
          waiting = $sformatf("%s: %0d arrivals and %0d requests waiting, %0d results missing after %0d cycles",
                              what, arrival_queue.size(), request_queue.size(), outstanding, limit);
          reg_read(ADDRESS_STATUS, status);
          fail($sformatf("%s, %0d messages stored, STATUS %0d free segments %0d free slots", waiting, model.stored(),
                         status[6:0], status[26:16]));
        end
      end
      cycles(4);
    endtask

    static function int unsigned arrival_idle_cycles(int unsigned start);
      return cycle - (last_arrival_edge > start ? last_arrival_edge : start);
    endfunction

    // Arrivals are offered until none is taken for the given number of cycles
    static task fill_until_stall(int stall_cycles, int limit, string what);
      int unsigned start;
      start = cycle;
      while (arrival_queue.size() != 0 && arrival_idle_cycles(start) < stall_cycles) begin
        @(posedge clk);
        if (cycle - start > limit) fail($sformatf("%s: filling took more than %0d cycles", what, limit));
      end
      arrival_pause = 1'b1;
      cycles(2);
      arrival_queue.delete();
      arrival_offer_edge = 0;
      arrival_pause = 1'b0;
    endtask

    static task read_status(output int free_segments, output int free_slots);
      logic [31:0] data;
      reg_read(ADDRESS_STATUS, data);
      free_segments = data[6:0];
      free_slots = data[26:16];
      if (free_segments > STORE_SEGMENTS || free_slots > HANDLE_SLOTS) begin
        fail($sformatf("STATUS %08h out of range", data));
      end
    endtask

    // Free slots must match exactly. A ring can keep a partly filled tail segment and a partly
    // compacted one, so free segments may fall short of the ideal by two for each ring with traffic.
    static task check_status(int busy_rings, string what);
      int free_segments;
      int free_slots;
      int best;
      int segment_slack;
      read_status(free_segments, free_slots);
      best = STORE_SEGMENTS - model.segments_needed();
      segment_slack = 2 * busy_rings;
      if (free_slots != HANDLE_SLOTS - model.stored()) begin
        fail($sformatf("%s: STATUS free slots %0d, expected %0d", what, free_slots, HANDLE_SLOTS - model.stored()));
      end
      if (free_segments > best || free_segments < best - segment_slack) begin
        fail($sformatf("%s: STATUS free segments %0d, expected %0d to %0d", what, free_segments,
                       best - segment_slack, best));
      end
    endtask

    static task check_ring_counters(int ring, string what);
      reg_expect(ADDRESS_RING_ARRIVALS + ring, model.ring_arrivals[ring], '1, what);
      reg_expect(ADDRESS_RING_HITS + ring, model.ring_hits[ring], '1, what);
      reg_expect(ADDRESS_RING_MISSES + ring, model.ring_misses[ring], '1, what);
      reg_expect(ADDRESS_RING_COUNT + ring, model.count(ring), 32'h7ff, what);
    endtask

    static task check_global_counters(string what);
      reg_expect(ADDRESS_DROPPED, model.dropped, '1, what);
      reg_expect(ADDRESS_INVALID, model.invalid, '1, what);
    endtask

    static task check_all_counters(string what);
      for (int ring = 0; ring < rings; ring++) check_ring_counters(ring, what);
      check_global_counters(what);
    endtask

    static task check_free_slots(string what);
      int free_segments;
      int free_slots;
      read_status(free_segments, free_slots);
      if (free_slots != HANDLE_SLOTS - model.stored()) begin
        fail($sformatf("%s: STATUS free slots %0d, expected %0d", what, free_slots, HANDLE_SLOTS - model.stored()));
      end
    endtask

    static task set_config(int threshold);
      reg_write(ADDRESS_CONFIG, threshold);
      reg_expect(ADDRESS_CONFIG, threshold, 32'h7f, "CONFIG write");
    endtask

    // The ring is kept quiet around the write, and the model follows once the response is in
    static task set_ring_enable(int ring, bit value, output bit error);
      logic [31:0] echo;
      wait_quiet();
      reg_access(1'b1, ADDRESS_RING_CTRL + ring, {31'h0, value}, error, echo);
      if (!error) model.set_enable(ring, value);
      $display("ring %0d enable %0b %s at clk edge %0d", ring, value, error ? "refused" : "written", cycle);
    endtask

    static task enable_ring_when_flushed(int ring, int attempts);
      bit error;
      for (int attempt = 0; attempt < attempts; attempt++) begin
        set_ring_enable(ring, 1'b1, error);
        if (!error) return;
      end
      fail($sformatf("ring %0d could not be enabled after %0d attempts", ring, attempts));
    endtask

    // Background traffic
    static bit traffic_on = 1'b0;
    static int traffic_ring_base = 0;
    static int traffic_ring_span = 4;

    static task start_traffic(int ring_base, int ring_span);
      traffic_ring_base = ring_base;
      traffic_ring_span = ring_span;
      traffic_on = 1'b1;
      fork
        begin
          while (traffic_on) begin
            @(posedge clk);
            if (traffic_on && arrival_queue.size() < 3 && random_below(100) < 45) begin
              push_arrival(traffic_ring_base + random_below(traffic_ring_span), random_below(3),
                           32'h7700_0000 + random_below(4), random_below(4));
            end
            if (traffic_on && request_queue.size() < 3 && random_below(100) < 40) begin
              push_request(traffic_ring_base + random_below(traffic_ring_span), random_below(3),
                           random_below(2), 32'h7700_0000 + random_below(4),
                           random_below(4) == 0 ? 32'h0 : 32'hffff_ffff);
            end
          end
        end
      join_none
    endtask

    static task stop_traffic();
      traffic_on = 1'b0;
      cycles(2);
    endtask

    // Steady request stream
    static bit stream_on = 1'b0;

    static task start_stream(int ring, logic [31:0] tag, int ring_span = 1, logic [31:0] tag_mask = 32'hffff_ffff);
      stream_on = 1'b1;
      fork
        begin
          int serial = 0;
          while (stream_on) begin
            @(posedge clk);
            if (stream_on && request_queue.size() < 2) begin
              push_request(ring + serial % ring_span, 0, 1'b1, tag, tag_mask);
              serial++;
            end
          end
        end
      join_none
    endtask

    static task stop_stream();
      stream_on = 1'b0;
      cycles(2);
    endtask

    // Held requests. While res_ready is low the request port stalls once the result credits and
    // the request queue are used up. The number accepted until then is measured once per run.
    static int stall_count = 0;

    static task wait_request_stall();
      int unsigned start;
      start = cycle;
      while (cycle - (last_request_edge > start ? last_request_edge : start) < 40) @(posedge clk);
    endtask

    static task measure_stall(int filler_ring);
      int unsigned accepted_before;
      wait_quiet();
      res_ready_mode = READY_LOW;
      accepted_before = requests_accepted;
      for (int k = 0; k < 64; k++) push_take_oldest(filler_ring);
      wait_request_stall();
      stall_count = requests_accepted - accepted_before;
      $display("request port stalls after %0d requests with results held", stall_count);
      if (stall_count < 2 || stall_count > 40) fail($sformatf("request port stalled after %0d requests", stall_count));
      res_ready_mode = READY_ALWAYS;
      wait_quiet();
    endtask

    // The request goes in as the place-th last before the stall, between misses to an empty ring,
    // so it is still waiting when the port stalls
    static task hold_request(int filler_ring, int place, int ring, int source, logic [31:0] tag);
      res_ready_mode = READY_LOW;
      for (int k = place; k < stall_count; k++) push_take_oldest(filler_ring);
      push_request(ring, source, 1'b0, tag, 32'hffff_ffff);
      for (int k = 1; k < place; k++) push_take_oldest(filler_ring);
      wait_request_stall();
      if (request_queue.size() != 0) begin
        fail($sformatf("request port stalled with %0d requests still to send", request_queue.size()));
      end
    endtask

    // Free segments settle once the squeeze has nothing left to do
    static task wait_squeeze(string what);
      int free_segments;
      int free_slots;
      int previous;
      previous = -1;
      read_status(free_segments, free_slots);
      for (int poll = 0; poll < 40 && free_segments != previous; poll++) begin
        previous = free_segments;
        cycles(300);
        read_status(free_segments, free_slots);
        if (poll == 39) fail($sformatf("%s: free segments still moving", what));
      end
    endtask

    // Queue reset pulse
    static task queue_reset(int hold_edges);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (hold_edges) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      wait (release_edges >= 9);
      repeat (10) @(posedge ring_clk);
      cycles(2);
    endtask

    static task read_id();
      logic [31:0] data;
      reg_read(ADDRESS_ID, data);
      if (data[31:16] != 16'h554d || data[15:8] != 8'd1) fail($sformatf("ID reads %08h", data));
      if (data[7:0] < 16 || data[7:0] > 32) fail($sformatf("ID gives %0d rings", data[7:0]));
      if (rings != 0 && rings != data[7:0]) fail($sformatf("ID gives %0d rings, earlier %0d", data[7:0], rings));
      rings = data[7:0];
      model.rings = rings;
    endtask

    // Power-on reset
    static task power_on_reset();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      model = new(MAX_RINGS);
      ring_checking = 1'b1;
      repeat (8) @(posedge ring_clk);
      checking = 1'b1;
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
      cycles(4);
      @(negedge clk);
      rst_n = 1'b1;
      wait (release_edges >= 9);
      repeat (10) @(posedge ring_clk);
      read_id();
    endtask

    static task finish_run();
      wait_quiet(40000, "end of run");
      ring_expect_nothing(8, "at the end of the run");
      if (outstanding != 0) fail($sformatf("%0d requests without a result", outstanding));
      $display("FIGURE cycles %0d", cycle);
      check_all_counters("end of run");
      check_free_slots("end of run");
      if (!failed) $display("BENCH PASS");
      $finish;
    endtask

    // Ordering run

    static task test_ordering();
      int unsigned at;

      // Arrival and request at one edge, and a few edges apart
      for (int offset = -2; offset <= 2; offset++) begin
        wait_quiet();
        at = cycle + 4;
        push_arrival(0, 1, 32'h0100 + offset + 2, 1, at);
        push_request(0, 1, 1'b0, 32'h0100 + offset + 2, 32'hffff_ffff, at + offset);
        wait_quiet();
        if (int'(last_request_edge) - int'(last_arrival_edge) != offset) begin
          fail($sformatf("idle ports took the request %0d edges after the arrival, offered %0d apart",
                         int'(last_request_edge) - int'(last_arrival_edge), offset));
        end
        push_take_oldest(0);
      end
      wait_quiet();

      // A request queued behind a sixteen-row scan
      for (int k = 0; k < 120; k++) push_arrival(1, 7, 32'h1000 + k, k % 4);
      push_arrival(1, 7, 32'h10ff, 2);
      push_arrival(2, 7, 32'h2000, 3);
      wait_arrivals(2000, "long scan setup");
      cycles(8);
      at = cycle + 3;
      push_request(1, 7, 1'b0, 32'h10ff, 32'hffff_ffff, at);
      push_request(2, 7, 1'b0, 32'h2000, 32'hffff_ffff, at + 1);
      push_request(1, 7, 1'b0, 32'h10ff, 32'hffff_ffff, at + 2);
      push_arrival(1, 7, 32'h10ff, 1, at + 2);
      push_take_oldest(1, at + 3);
      push_request(1, 7, 1'b0, 32'h10ff, 32'hffff_ffff, at + 4);
      push_request(1, 5, 1'b0, 32'h1000, 32'hffff_ff00, at + 5);
      wait_quiet();

      // Requests to one ring on every edge
      for (int k = 0; k < 48; k++) push_arrival(3, k % 3, 32'h0300 + k % 4, k % 4);
      wait_arrivals(2000, "back-to-back setup");
      cycles(8);
      at = cycle + 3;
      for (int k = 0; k < 36; k++) begin
        case (k % 4)
          0: push_request(3, 0, 1'b1, 32'h0300 + (k / 4) % 4, 32'hffff_ffff, at + k);
          1: push_request(3, (k / 4) % 3, 1'b0, 32'h0, 32'h0, at + k);
          2: push_request(3, k % 3, 1'b0, 32'h0300, 32'hffff_fffe, at + k);
          default: push_take_oldest(3, at + k);
        endcase
      end
      wait_quiet();

      // Younger requests while the first one takes the last entry of row 0 (ring 4) or moves on to
      // row 1 (rings 5 and 6)
      for (int k = 0; k < 16; k++) push_arrival(4, 2, k == 7 ? 32'h0401 : 32'h0400 + (k / 8) * 2, k % 4);
      for (int k = 0; k < 16; k++) push_arrival(5, 2, 32'h0500 + k / 8, k % 4);
      for (int k = 0; k < 16; k++) push_arrival(6, 2, 32'h0600 + k / 8, k % 4);
      wait_arrivals(2000, "row setup");
      cycles(8);
      at = cycle + 3;
      push_request(4, 2, 1'b0, 32'h0401, 32'hffff_ffff, at);
      for (int k = 1; k <= 4; k++) push_take_oldest(4, at + k);
      at = at + 8;
      push_request(5, 2, 1'b0, 32'h0501, 32'hffff_ffff, at);
      for (int k = 1; k <= 4; k++) push_request(5, 2, 1'b0, 32'h0501, 32'hffff_ffff, at + k);
      at = at + 8;
      push_request(6, 2, 1'b0, 32'h0601, 32'hffff_ffff, at);
      for (int k = 1; k <= 4; k++) push_take_oldest(6, at + k);
      wait_quiet();

      // Each arrival is taken on the next edge, and the ring empties while the next arrival is in flight
      at = cycle + 3;
      for (int k = 0; k < 200; k++) begin
        push_arrival(7, 4, 32'h7000 + k, k % 4, at + k);
        push_request(7, 4, 1'b0, 32'h7000 + k, 32'hffff_ffff, at + k + 1);
      end
      wait_quiet();
      at = cycle + 3;
      for (int k = 0; k < 120; k++) begin
        push_arrival(7, 4, 32'h7400 + k, k % 4, at + 2 * k);
        push_request(7, 4, 1'b0, 32'h7400 + k, 32'hffff_ffff, at + 2 * k + k % 3);
      end
      wait_quiet();
      for (int k = 0; k < 4; k++) push_take_oldest(7);
      wait_quiet();

      // Scan backlog with same-edge arrivals
      for (int k = 0; k < 48; k++) begin
        push_arrival(8, 1, 32'h0800 + k, k % 4);
        push_arrival(9, 1, 32'h0900 + k, k % 4);
      end
      wait_arrivals(2000, "backlog setup");
      cycles(8);
      at = cycle + 3;
      for (int k = 0; k < 12; k++) begin
        push_request(8 + k % 2, 1, 1'b0, 32'h08ff, 32'hfeff_ffff, at + k);
        push_arrival(8 + k % 2, 1, 32'h08ff, k % 4, at + k);
      end
      wait_quiet();

      // P takes the only message while results are held and Q waits. Q must miss, because F arrives
      // after it.
      push_arrival(10, 6, 32'h0a00, 2);
      wait_arrivals(100, "P and Q setup");
      cycles(8);
      res_ready_mode = READY_LOW;
      for (int k = 0; k < 6; k++) push_request(11, 0, 1'b1, 32'h0, 32'h0);
      push_request(10, 6, 1'b0, 32'h0a00, 32'hffff_ffff);
      push_request(10, 0, 1'b1, 32'h0a00, 32'hffff_ffff);
      for (int step = 0; step < 600 && request_queue.size() != 0; step++) begin
        @(posedge clk);
        if (step > 200) res_ready_mode = READY_RANDOM;
      end
      res_ready_mode = READY_LOW;
      if (request_queue.size() != 0) fail("P and Q were not accepted");
      cycles(40);
      push_arrival(10, 6, 32'h0a00, 1);
      wait_arrivals(100, "F");
      cycles(40);
      res_ready_mode = READY_ALWAYS;
      wait_quiet();
      push_request(10, 6, 1'b0, 32'h0a00, 32'hffff_ffff);
      wait_quiet();

      // Emptied rings give their segments back, and the last ring takes them over. Requests to
      // the emptied rings then miss.
      queue_reset(12);
      for (int ring = 0; ring < rings - 1; ring++) begin
        for (int k = 0; k < 4; k++) push_arrival(ring, 3, 32'h0b00_0000 + 16 * ring + k, k % 4);
      end
      wait_quiet();
      for (int ring = 0; ring < rings - 1; ring++) begin
        for (int k = 0; k < 4; k++) push_take_oldest(ring);
      end
      wait_quiet();
      cycles(50);
      check_status(0, "emptied rings");
      for (int k = 0; k < 16 * (rings + 4); k++) push_arrival(rings - 1, 3, 32'h0b10_0000 + k, k % 4);
      wait_quiet();
      for (int ring = 0; ring < rings - 1; ring++) push_take_oldest(ring);
      wait_quiet();
      for (int k = model.count(rings - 1); k > 0; k--) push_take_oldest(rings - 1);
      wait_quiet();

      // Requests wait with results held while their ring's head segment retires, the ring
      // empties, or both, at several fill levels, with arrivals close behind or after
      measure_stall(0);
      segments_freed_while_held = 0;
      for (int round = 0; round < 48; round++) begin
        int ring;
        int stored;
        int taken_before;
        int takers;
        int delay;
        int head_left;
        ring = 1 + round % (rings - 1);
        delay = round % 2 == 0 ? -1 : (round / 2) % 8;
        case (round % 3)
          0: begin
            stored = 16 * (2 + round % 3) - round % 5;
            head_left = 1 + round % 6;
            taken_before = 16 * (round % (1 + round % 3)) + 16 - head_left;
            takers = head_left;
          end
          1: begin
            stored = 1 + (7 * round) % 40;
            takers = stored < 1 + round % 6 ? stored : 1 + round % 6;
            taken_before = stored - takers;
          end
          default: begin
            stored = 16 * (1 + round % 2) + 1 + round % 4;
            takers = 1 + round % 3 + 1 + round % 4;
            taken_before = stored - takers;
          end
        endcase
        wait_across_head_move(round, ring, stored, taken_before, takers, delay);
      end
      $display("held rounds: %0d segments returned while requests waited", segments_freed_while_held);

      // Link writes under a claim on the last place of the tail segment. The delays bracket the
      // edge at which the stream's claim reaches place 15, first with scan close behind and then
      // with scan a segment behind and freed by the taker just after the link write.
      for (int delay = 10; delay < 26; delay++) link_under_wrapping_claim(1'b0, delay, 0);
      for (int delay = 44; delay < 64; delay++) begin
        for (int taker = 13; taker < 17; taker++) link_under_wrapping_claim(1'b1, delay, taker);
      end

      // Requests of one ring admitted behind long misses of another, one and two edges apart
      for (int spacing = 1; spacing <= 2; spacing++) requests_behind_misses(spacing);
    endtask

    // Ring 1 takes the first 19 segments, and the next one holds ring 0's five fillers, three
    // messages of tag 1 and one of tag 2, so scan stands at place 5 once the fillers are taken.
    // Requests A to E of ring 0 wait behind four misses of ring 1 and are admitted with
    // predicted starts. A takes the tag 2 message, B to D the three of tag 1 in order, and E
    // must miss.
    static task requests_behind_misses(int spacing);
      int unsigned at;

      // Ring setup
      queue_reset(12);
      for (int k = 0; k < 300; k++) push_arrival(1, 1, 32'h0d00_0000 + k, k % 4);
      for (int k = 0; k < 5; k++) push_arrival(0, 1, 32'h10, k % 4);
      for (int k = 0; k < 3; k++) push_arrival(0, 1, 32'h1, k % 4);
      push_arrival(0, 1, 32'h2, 3);
      wait_arrivals(1000, "rings behind misses setup");
      for (int k = 0; k < 5; k++) push_request(0, 1, 1'b0, 32'h10, 32'hffff_ffff);
      wait_quiet();

      // Misses, then A to E
      $display("ring 0 requests %0d edges apart behind misses of ring 1", spacing);
      at = cycle + 4;
      for (int k = 0; k < 4; k++) push_request(1, 9, 1'b0, 32'h0bad, 32'hffff_ffff, at + k);
      push_request(0, 1, 1'b0, 32'h2, 32'hffff_ffff, at + 4);
      for (int k = 1; k <= 4; k++) push_request(0, 0, 1'b1, 32'h0, 32'h0, at + 4 + spacing * k);
      wait_quiet();

      for (int k = model.count(1); k > 0; k--) push_take_oldest(1);
      wait_quiet();
    endtask

    // Ring 12 streams requests that claim place after place of its tail segment (segment 1),
    // and the arrival that links segment 2 comes in while a claim on place 15 may sit in the
    // admission register. Before the second reset ring 12 links segments 1 and 2, so the link
    // entry of segment 1 still reads (2, 1) there. A request that started from that stale
    // entry would read segment 2 as sequence 1 and could take the linking arrival, which lies
    // past its bound. With hold_scan set, a message that the stream does not match keeps scan
    // on place 15 of segment 0, so the claims run a segment ahead of scan until the request
    // for that message, the taker-th of the stream, frees it.
    localparam int LINK_REQUESTS = 20;

    static task link_under_wrapping_claim(bit hold_scan, int delay, int taker);
      int unsigned at;
      logic [31:0] tag_base;

      // Stale link entry of segment 1
      queue_reset(12);
      push_arrival(13, 3, 32'h0c00_0000, 0);
      for (int k = 0; k < 17; k++) push_arrival(12, 3, 32'h0c01_0000 + k, k % 4);
      wait_arrivals(200, "stale link setup");
      cycles(4);
      queue_reset(12);

      // Segment 0 holds fillers and the held message, segment 1 the stream's messages
      tag_base = 32'h0c10_0000 + (delay << 8);
      for (int k = 0; k < 15; k++) push_arrival(12, 1, 32'h0c02_0000 + k, k % 4);
      push_arrival(12, 1, hold_scan ? 32'h0c03_0000 : 32'h0c02_000f, 2);
      for (int k = 0; k < 16; k++) push_arrival(12, 2, tag_base + k, k % 4);
      wait_arrivals(200, "link setup");
      for (int k = 0; k < (hold_scan ? 15 : 16); k++) push_take_oldest(12);
      wait_quiet();

      at = cycle + 3;
      push_arrival(12, 2, tag_base + 16, 1, at + delay);
      for (int k = 0; k < LINK_REQUESTS; k++) begin
        if (hold_scan && k == taker) push_request(12, 1, 1'b0, 32'h0c03_0000, 32'hffff_ffff, at + k);
        push_request(12, 0, 1'b1, tag_base, 32'hffff_ff00, at + k);
      end
      wait_quiet();
      for (int k = model.count(12); k > 0; k--) push_take_oldest(12);
      wait_quiet();
    endtask

    // The takers and the waiting requests go in with results held. The takers are admitted
    // and empty the head segment, or the whole ring, while the three requests after them and
    // a filler at the head of the request queue wait for result credits. A negative delay
    // reads STATUS before the arrivals, so the segments returned meanwhile are counted.
    static int segments_freed_while_held = 0;

    static task wait_across_head_move(int round, int ring, int stored, int taken_before, int takers, int delay);
      int free_before;
      int free_during;
      int free_slots;
      int fillers;
      logic [31:0] tag_base;
      logic [31:0] late_tag;

      // Ring setup
      tag_base = 32'h0e00_0000 + (round << 8);
      late_tag = 32'h0eff_0000 + round;
      for (int k = 0; k < stored; k++) push_arrival(ring, k % 3, tag_base + k, k % 4);
      wait_arrivals(2000, "held rounds setup");
      for (int k = 0; k < taken_before; k++) push_take_oldest(ring);
      wait_quiet();
      read_status(free_before, free_slots);

      // Takers, then the waiting requests
      res_ready_mode = READY_LOW;
      fillers = stall_count - 4 - takers;
      for (int k = 0; k < fillers; k++) push_take_oldest(0);
      for (int k = 0; k < takers; k++) push_take_oldest(ring);
      push_take_oldest(0);
      push_take_oldest(ring);
      push_request(ring, 0, 1'b0, late_tag, 32'hffff_ffff);
      push_request(ring, 1, 1'b0, 32'h0, 32'h0);
      while (request_queue.size() != 0) @(posedge clk);

      if (delay < 0) begin
        wait_request_stall();
        read_status(free_during, free_slots);
        if (free_during > free_before) segments_freed_while_held += free_during - free_before;
        delay = 0;
      end

      // Arrivals behind the waiting requests
      for (int k = 0; k < 3 + round % 18; k++) begin
        push_arrival(ring, k % 3, k % 2 ? late_tag : tag_base + 8'hf0 + k, k % 4, cycle + 1 + delay + k % 2);
      end
      wait_arrivals(400, "arrivals while requests wait");
      cycles(20);
      if (request_queue.size() != 0 || outstanding < 4) begin
        fail($sformatf("held round %0d: %0d requests not accepted, %0d in flight", round, request_queue.size(),
                       outstanding));
      end

      // Release and drain
      res_ready_mode = READY_ALWAYS;
      push_request(ring, 0, 1'b0, late_tag, 32'hffff_ffff);
      wait_quiet();
      for (int k = model.count(ring); k >= 0; k--) push_take_oldest(ring);
      wait_quiet();
    endtask

    // Limits run

    static task test_limits();
      int free_segments;
      int free_slots;
      int unsigned start;
      int unsigned accepted_before;
      int invalid_ring;
      bit error;

      // Ring 0 fills 61 segments, leaving exactly the reserve of three
      for (int k = 0; k < 976; k++) push_arrival(0, k % 1024, 32'h0100_0000 + k, k % 4);
      start = cycle;
      while (arrival_queue.size() != 0 && arrival_idle_cycles(start) < 500) begin
        @(posedge clk);
      end
      if (arrival_queue.size() != 0) begin
        read_status(free_segments, free_slots);
        fail($sformatf("arr_ready low after %0d arrivals with %0d free segments and %0d free slots",
                       model.stored(), free_segments, free_slots));
      end
      wait_quiet();
      check_status(0, "61 full segments");

      // Ring 1 ping-pong at the reserve
      for (int k = 0; k < 256; k++) push_arrival(1, 3, 32'h0200_0000 + k, k % 4, 0, 1);
      wait_arrivals(20000, "emptying ring at the reserve");
      wait_quiet();

      // Top ring 0 up past the reserve, each arrival looked for right behind
      accepted_before = arrivals_accepted;
      for (int k = 0; k < 32; k++) push_arrival(0, 5, 32'h0100_0000 + 976 + k, k % 4, 0, 1);
      fill_until_stall(300, 5000, "top-up");
      $display("top-up: %0d arrivals taken past 61 segments", arrivals_accepted - accepted_before);
      if (arrivals_accepted - accepted_before < 1 || arrivals_accepted - accepted_before > 16) begin
        fail($sformatf("%0d arrivals taken with three free segments", arrivals_accepted - accepted_before));
      end
      wait_quiet(20000, "requests behind the last arrivals");
      read_status(free_segments, free_slots);
      $display("at the reserve: %0d free segments, %0d free slots", free_segments, free_slots);
      if (free_segments >= 3 && free_slots >= 3) begin
        fail($sformatf("arr_ready stayed low with %0d free segments and %0d free slots", free_segments, free_slots));
      end

      // Ring 0 drains a row at a time, odd lanes first by tag, then the even ones in order
      for (int row = 0; row < 976 / 8; row++) begin
        for (int lane = 1; lane < 8; lane += 2) begin
          push_request(0, 0, 1'b1, 32'h0100_0000 + 8 * row + lane, 32'hffff_ffff);
        end
        for (int lane = 0; lane < 8; lane += 2) push_take_oldest(0);
      end
      wait_quiet(20000, "drain by rows");

      // Drain in order
      for (int ring = 0; ring < 2; ring++) begin
        for (int k = model.count(ring); k > 0; k--) push_take_oldest(ring);
      end
      wait_quiet(20000, "drain");
      check_status(2, "drained");

      // Invalid and disabled rings
      set_ring_enable(5, 1'b0, error);
      if (error) fail("disabling an empty ring answered with an error");
      reg_expect(ADDRESS_RING_CTRL + 5, 0, 32'h3, "disabled ring");
      invalid_ring = rings < 32 ? rings : 5;
      for (int k = 0; k < 24; k++) begin
        case (k % 4)
          0: push_arrival(invalid_ring, 1, 32'h0300, 0);
          1: push_arrival(5, 1, 32'h0300, 1);
          2: push_arrival(31, 1, 32'h0300, 2);
          default: push_arrival(6, 1, 32'h0300, 3);
        endcase
        case (k % 3)
          0: push_request(invalid_ring, 1, 1'b1, 32'h0300, 32'h0);
          1: push_request(5, 1, 1'b1, 32'h0300, 32'h0);
          default: push_request(31, 1, 1'b1, 32'h0300, 32'h0);
        endcase
      end
      wait_quiet();
      check_global_counters("invalid and disabled rings");
      check_ring_counters(5, "disabled ring");
      check_ring_counters(6, "ring next to the disabled one");
      enable_ring_when_flushed(5, 4);
      reg_expect(ADDRESS_RING_CTRL + 5, 1, 32'h3, "enabled ring");
      push_arrival(5, 1, 32'h0301, 0);
      push_request(5, 1, 1'b0, 32'h0301, 32'hffff_ffff, cycle + 6);
      wait_quiet();
      reg_write(ADDRESS_DROPPED, 32'h1234_5678);
      model.clear_counter(ADDRESS_DROPPED);
      reg_write(ADDRESS_INVALID, 32'h0);
      model.clear_counter(ADDRESS_INVALID);
      check_global_counters("cleared");

      // Ring 8 takes most of the store while rings 9 to 11 keep flowing
      for (int k = 0; k < 700; k++) begin
        push_arrival(8, 2, 32'h0800_0000 + k, k % 4);
        push_arrival(9 + k % 3, 1, 32'h0900_0000 + k, k % 4, 0, 1);
      end
      wait_arrivals(8000, "one ring holding most of the store");
      wait_quiet();
      check_status(4, "one large ring");
      for (int k = model.count(8); k > 0; k--) push_take_oldest(8);
      wait_quiet(20000, "drain of the large ring");

      // Long stretches of res_ready low
      for (int k = 0; k < 40; k++) push_arrival(12 + k % 2, k % 3, 32'h0c00 + k % 5, k % 4);
      wait_arrivals(200, "back-pressure setup");
      for (int round = 0; round < 4; round++) begin
        res_ready_mode = READY_LOW;
        request_ready_low_edges = 0;
        for (int step = 0; step < 400; step++) begin
          @(posedge clk);
          if (request_queue.size() < 4) begin
            push_request(12 + step % 2, step % 3, step % 4 == 0, 32'h0c00 + step % 7, 32'hffff_ffff);
          end
          if (step % 5 == 0 && arrival_queue.size() < 2) begin
            push_arrival(12 + step % 2, step % 3, 32'h0c00 + step % 5, 0);
          end
        end
        if (request_ready_low_edges == 0) fail("req_ready never fell while res_ready was low for 400 cycles");
        res_ready_mode = round % 2 ? READY_RANDOM : READY_ALWAYS;
        cycles(40);
      end
      res_ready_mode = READY_ALWAYS;
      wait_quiet();
    endtask

    // Squeeze run

    localparam int HOLEY_SEGMENTS = 62;
    localparam int ARRIVAL_WAIT_LIMIT = 20000;

    static task test_squeeze();
      int free_before;
      int free_after;
      int free_slots;
      int previous;
      logic [31:0] tag;
      int kept_tags[$];
      int depths[3] = '{9, 32, 43};
      int others[$];

      // Holes from out-of-order hits, then in-order hits move the scan
      set_config(0);
      for (int k = 0; k < 320; k++) push_arrival(0, k % 5, 32'h0a00_0000 + k, k % 4);
      wait_arrivals(2000, "squeeze setup");
      for (int k = 0; k < 320; k++) begin
        if (k % 4 == 1 || k % 4 == 2) push_request(0, k % 5, 1'b0, 32'h0a00_0000 + k, 32'hffff_ffff);
      end
      wait_quiet(20000, "out-of-order hits");
      for (int k = 0; k < 40; k++) push_take_oldest(0);
      wait_quiet();
      read_status(free_before, free_slots);

      // Compaction returns segments, and every message is still found in order
      set_config(127);
      previous = -1;
      free_after = free_before;
      for (int poll = 0; poll < 40 && free_after != previous; poll++) begin
        previous = free_after;
        cycles(300);
        read_status(free_after, free_slots);
      end
      if (free_after <= free_before || free_after < STORE_SEGMENTS - model.segments_needed() - 2) begin
        fail($sformatf("squeeze left %0d free segments (%0d before) for %0d messages", free_after, free_before,
                       model.stored()));
      end
      push_request(0, 0, 1'b1, 32'h0a00_0000 + 203, 32'hffff_ffff);
      push_request(0, 0, 1'b1, 32'h0a00_0000 + 300, 32'hffff_ffff);
      push_request(0, 0, 1'b1, 32'h0a00_0000 + 100, 32'hffff_ffff);
      for (int k = model.count(0); k > 0; k--) push_take_oldest(0);
      wait_quiet();
      check_status(1, "squeezed ring drained");

      // Ring 1 at the reserve with one message left in each segment
      set_config(0);
      for (int k = 0; k < 16 * HOLEY_SEGMENTS; k++) push_arrival(1, 2, 32'h0b00_0000 + k, k % 4);
      for (int k = 0; k < 1024; k++) push_arrival(2, 3, 32'h0b10_0000 + k, k % 4);
      fill_until_stall(200, 4000, "holey ring setup");
      for (int k = 0; k < model.count(1); k++) begin
        tag = model.messages[1][k].tag;
        if (tag[3:0] == 4'hf || k == model.count(1) - 1) kept_tags.push_back(tag);
        else push_request(1, 2, 1'b0, tag, 32'hffff_ffff);
      end
      wait_quiet(100000, "holes in every segment");
      squeeze_against_stream(1, 3, "holey ring");
      foreach (kept_tags[k]) push_request(1, 2, 1'b0, kept_tags[k], 32'hffff_ffff);
      wait_quiet();

      // A half-empty ring with the free list at the reserve
      queue_reset(12);
      set_config(0);
      for (int k = 0; k < 480; k++) push_arrival(4, 1, 32'h0d00_0000 + k, k % 4);
      for (int k = 0; k < 1024; k++) push_arrival(5, 1, 32'h0d10_0000 + k, k % 4);
      fill_until_stall(200, 4000, "half-empty ring setup");
      for (int k = 1; k < 480; k += 2) push_request(4, 1, 1'b0, 32'h0d00_0000 + k, 32'hffff_ffff);
      wait_quiet(60000, "half-empty ring");
      squeeze_against_stream(4, 6, "half-empty ring");
      for (int k = model.count(4); k > 0; k--) push_take_oldest(4);
      wait_quiet(20000, "drain of the half-empty ring");

      // The same ring while long misses of ring 5 ask for a row on every cycle
      queue_reset(12);
      set_config(0);
      for (int k = 0; k < 480; k++) push_arrival(4, 1, 32'h0d00_0000 + k, k % 4);
      for (int k = 0; k < 1024; k++) push_arrival(5, 1, 32'h0d10_0000 + k, k % 4);
      fill_until_stall(200, 4000, "half-empty ring behind scans setup");
      for (int k = 1; k < 480; k += 2) push_request(4, 1, 1'b0, 32'h0d00_0000 + k, 32'hffff_ffff);
      wait_quiet(60000, "half-empty ring behind scans");
      squeeze_against_stream(4, 6, "half-empty ring behind scans of ring 5", 5);
      for (int k = model.count(4); k > 0; k--) push_take_oldest(4);
      wait_quiet(20000, "drain of the half-empty ring");

      // Ring 3 is squeezed just above the segments of ring 2, at several depths. A request of
      // ring 2 bounded halfway through its tail segment must miss the later arrivals there.
      foreach (depths[index]) begin
        queue_reset(12);
        set_config(0);
        for (int k = 0; k < 16 * depths[index] + 8; k++) push_arrival(2, 2, 32'h0c00_0000 + k, k % 4);
        for (int k = 0; k < 64; k++) push_arrival(3, 3, 32'h0c10_0000 + k, k % 4);
        wait_arrivals(2000, "rings 2 and 3");
        for (int k = 1; k < 48; k++) begin
          if (k % 4 != 0) push_request(3, 3, 1'b0, 32'h0c10_0000 + k, 32'hffff_ffff);
        end
        wait_quiet();
        set_config(127);
        wait_squeeze("ring 3 above ring 2");
        push_request(2, 2, 1'b0, 32'h0c0f_ffff, 32'hffff_ffff);
        for (int k = 0; k < 8; k++) push_arrival(2, 2, 32'h0c0f_ffff, k % 4);
        wait_quiet();
        check_status(2, "ring 3 squeezed");
        for (int ring = 2; ring <= 3; ring++) begin
          for (int k = model.count(ring); k > 0; k--) push_take_oldest(ring);
        end
        wait_quiet();
      end

      // A second pass on ring 4 resumes where the first one stopped, after a pass on ring 6,
      // while the other rings take a steady stream of arrivals
      queue_reset(12);
      set_config(0);
      for (int k = 0; k < 64; k++) push_arrival(4, 1, 32'h0d20_0000 + k, k % 4);
      for (int k = 0; k < 96; k++) push_arrival(6, 1, 32'h0d60_0000 + k, k % 4);
      wait_arrivals(1000, "rings 4 and 6");
      for (int k = 1; k < 48; k += 2) push_request(4, 1, 1'b0, 32'h0d20_0000 + k, 32'hffff_ffff);
      wait_quiet();
      set_config(127);
      wait_squeeze("first pass on ring 4");
      for (int k = 1; k < 80; k += 2) push_request(6, 1, 1'b0, 32'h0d60_0000 + k, 32'hffff_ffff);
      wait_quiet();
      wait_squeeze("pass on ring 6");
      set_config(0);
      for (int k = 64; k < 88; k++) push_arrival(4, 1, 32'h0d20_0000 + k, k % 4);
      wait_arrivals(1000, "ring 4 grows");
      for (int k = 49; k < 64; k++) begin
        if (k % 4 != 0) push_request(4, 1, 1'b0, 32'h0d20_0000 + k, 32'hffff_ffff);
      end
      wait_quiet();
      for (int ring = 0; ring < rings; ring++) begin
        if (ring != 4 && ring != 6) others.push_back(ring);
      end
      for (int k = 0; k < 420; k++) push_arrival(others[k % others.size()], 2, 32'h0d80_0000 + k, k % 4);
      set_config(127);
      wait_quiet();
      wait_squeeze("second pass on ring 4");
      check_status(rings, "after the second pass");

      // Each message of ring 4 is still found by its tag, the youngest first
      for (int k = model.count(4) - 1; k >= 0; k--) push_request(4, 0, 1'b1, model.messages[4][k].tag, 32'hffff_ffff);
      for (int ring = 0; ring < rings; ring++) begin
        for (int k = model.count(ring); k > 0; k--) push_take_oldest(ring);
      end
      wait_quiet();

      // A segment of holes near the front of a full ring 9, so the squeeze moves whole rows while
      // arrivals stream into ring 10
      set_config(0);
      for (int k = 0; k < 160; k++) push_arrival(9, 5, 32'h0d90_0000 + k, k % 4);
      wait_arrivals(1000, "ring 9");
      for (int k = 1; k <= 16; k++) push_request(9, 5, 1'b0, 32'h0d90_0000 + k, 32'hffff_ffff);
      wait_quiet();
      for (int k = 0; k < 300; k++) push_arrival(10, 5, 32'h0da0_0000 + k, k % 4);
      set_config(127);
      wait_quiet();
      wait_squeeze("ring 9 moved by a segment");
      for (int ring = 9; ring <= 10; ring++) begin
        for (int k = model.count(ring); k > 0; k--) push_take_oldest(ring);
      end
      wait_quiet();

      // The squeeze stops short of the segment that bounds a waiting request of its ring, at
      // each place in the request queue
      queue_reset(12);
      measure_stall(7);
      for (int place = 1; place <= 4; place++) begin
        set_config(0);
        for (int k = 0; k < 56; k++) push_arrival(3, 4, 32'h0d30_0000 + k, k % 4);
        wait_arrivals(400, "pinned ring");
        for (int k = 1; k < 48; k++) begin
          if (k % 4 != 0) push_request(3, 4, 1'b0, 32'h0d30_0000 + k, 32'hffff_ffff);
        end
        wait_quiet();
        hold_request(7, place, 3, 4, 32'h0d3f_ffff);
        for (int k = 0; k < 24; k++) push_arrival(3, 4, 32'h0d3f_ffff, k % 4);
        wait_arrivals(400, "arrivals behind the waiting request");
        set_config(127);
        wait_squeeze("pinned ring");
        res_ready_mode = READY_ALWAYS;
        wait_quiet();
        for (int k = model.count(3); k > 0; k--) push_take_oldest(3);
        wait_quiet();
      end

      test_squeeze_scans();
      emptied_ring();
      rated_load();
    endtask

    // Nine newest messages go first, so scan stops at place 8 of the head segment and the
    // empty ring has only 9 holes after it. Both segments must still come back.
    localparam int EMPTY_RING_LIMIT = 4000;

    static task emptied_ring();
      int free_segments;
      int free_slots;
      int unsigned start;

      queue_reset(12);
      for (int k = 0; k < 17; k++) push_arrival(5, 1, 32'h0e50_0000 + k, k % 4);
      wait_arrivals(200, "emptied ring setup");
      for (int k = 16; k >= 8; k--) push_request(5, 1, 1'b0, 32'h0e50_0000 + k, 32'hffff_ffff);
      wait_quiet();
      for (int k = 0; k < 8; k++) push_take_oldest(5);
      wait_quiet();

      set_config(127);
      start = cycle;
      read_status(free_segments, free_slots);
      while ((free_segments != STORE_SEGMENTS || free_slots != HANDLE_SLOTS) && cycle - start < EMPTY_RING_LIMIT) begin
        cycles(200);
        read_status(free_segments, free_slots);
      end
      if (free_segments != STORE_SEGMENTS || free_slots != HANDLE_SLOTS) begin
        fail($sformatf("emptied ring 5: STATUS %0d free segments and %0d free slots %0d cycles after %s %0d and %0d",
                       free_segments, free_slots, cycle - start, "CONFIG 127, expected", STORE_SEGMENTS,
                       HANDLE_SLOTS));
      end else begin
        $display("emptied ring 5 gave its segments back within %0d cycles", cycle - start);
      end
    endtask

    // With CONFIG at its reset value, sixteen rings of 28 messages take one arrival and one
    // request for the oldest message on every edge, round robin. The rings cross a segment
    // end about every 16 cycles between them, and none of them has holes after scan.
    localparam int RATED_RINGS = 16;
    localparam int RATED_WINDOW = 8192;
    localparam int FIRST_ROW_LATENCY = 8;

    static task rated_load();
      real appends_per_cycle;
      real requests_per_cycle;
      int unsigned accepted_before;

      // Ring setup
      queue_reset(12);
      reg_expect(ADDRESS_CONFIG, CONFIG_RESET_VALUE, 32'h7f, "CONFIG before the rated load");
      for (int ring = 0; ring < RATED_RINGS; ring++) begin
        for (int k = 0; k < 28; k++) push_arrival(ring, 1, 32'h0e60_0000 + 256 * ring + k, k % 4);
      end
      wait_quiet();

      // Load and window
      for (int k = 0; k < RATED_WINDOW + 768; k++) begin
        push_arrival(k % RATED_RINGS, 1, 32'h0e70_0000 + k, k % 4);
        push_take_oldest(k % RATED_RINGS);
      end
      accepted_before = arrivals_accepted;
      wait (arrivals_accepted >= accepted_before + 512);
      @(posedge clk);
      window_arrivals = 0;
      window_requests = 0;
      window_results = 0;
      window_start = cycle + 2;
      window_end = window_start + RATED_WINDOW;
      wait (cycle >= window_end);
      cycles(2);

      appends_per_cycle = real'(window_arrivals) / RATED_WINDOW;
      requests_per_cycle = real'(window_requests) / RATED_WINDOW;
      $display("rated load, window of %0d cycles: %0.3f appends and %0.3f requests per cycle, %s %0d to %0d",
               RATED_WINDOW, appends_per_cycle, requests_per_cycle, "first-row hits at L =", window_latency_min,
               window_latency_max);
      if ($rtoi(appends_per_cycle * 1000.0 + 0.5) < 1000 || $rtoi(requests_per_cycle * 1000.0 + 0.5) < 1000
          || window_latency_min != FIRST_ROW_LATENCY || window_latency_max != FIRST_ROW_LATENCY) begin
        fail($sformatf("rated load: %0.3f appends and %0.3f requests per cycle, L = %0d to %0d, %s %0d",
                       appends_per_cycle, requests_per_cycle, window_latency_min, window_latency_max,
                       "expected 1.000, 1.000 and L =", FIRST_ROW_LATENCY));
      end
      wait_quiet(20000, "rated load");
      check_status(RATED_RINGS, "after the rated load");

      for (int ring = 0; ring < RATED_RINGS; ring++) begin
        for (int k = model.count(ring); k > 0; k--) push_take_oldest(ring);
      end
      wait_quiet();
    endtask

    // The free list runs out while misses take every read slot, first with a pass started for
    // the waiting arrival and then with a normal pass that started before
    static task test_squeeze_scans();
      squeeze_behind_scans(0, "urgent pass behind scans");
      squeeze_behind_scans(CONFIG_RESET_VALUE, "normal pass behind scans");
    endtask

    // Arrivals wait for a segment while missing requests keep the scan busy on the ring
    static task squeeze_against_stream(int ring, int arrival_ring, string what, int stream_ring = -1);
      int free_segments;
      int free_slots;
      if (stream_ring < 0) stream_ring = ring;
      read_status(free_segments, free_slots);
      $display("%s: %0d messages in ring %0d, %0d free segments, %0d free slots", what, model.count(ring), ring,
               free_segments, free_slots);
      start_stream(stream_ring, 32'hdead_beef);
      cycles(200);
      max_arrival_wait = 0;
      for (int k = 0; k < 48; k++) push_arrival(arrival_ring, 0, 32'h0e00_0000 + k, k % 4);
      while (arrival_queue.size() != 0) begin
        @(posedge clk);
        if (arrival_offer_edge != 0 && cycle - arrival_offer_edge > ARRIVAL_WAIT_LIMIT) begin
          fail($sformatf("%s: an arrival has waited %0d cycles for a segment while requests stream to ring %0d",
                         what, cycle - arrival_offer_edge, stream_ring));
        end
      end
      $display("%s: longest arrival wait %0d cycles", what, max_arrival_wait);
      stop_stream();
      wait_quiet(20000, what);
    endtask

    // Rings 0 to 5 hold five full segments each and take misses in turn, so every request
    // reads ten rows and the four scan slots want a row on every cycle. Ring 8 holds sixteen
    // segments with two holes in every row, so each row of a pass needs a read. Ring 12 then
    // takes the free list down to the reserve and two segments past it.
    localparam int SCAN_RINGS = 6;
    localparam int SCAN_RING_SEGMENTS = 5;
    localparam int SQUEEZE_RING = 8;
    localparam int SQUEEZE_SEGMENTS = 16;
    localparam int FILL_RING = 12;

    // An urgent pass gets every fourth read slot, so it walks a row in about four cycles and
    // reaches the end of a ring of 64 segments within about 520 cycles. The limit leaves room
    // for the pass start, the buffer drain and a 64-cycle rest.
    localparam int SCAN_WAIT_LIMIT = 2000;

    static task squeeze_behind_scans(int threshold, string what);
      int free_segments;
      int free_slots;
      int unsigned offer_seen;
      int unsigned results_before;

      queue_reset(12);
      set_config(0);
      for (int ring = 0; ring < SCAN_RINGS; ring++) begin
        for (int k = 0; k < 16 * SCAN_RING_SEGMENTS; k++) begin
          push_arrival(ring, 2, 32'h0f50_0000 + 256 * ring + k, k % 4);
        end
      end
      for (int k = 0; k < 16 * SQUEEZE_SEGMENTS; k++) push_arrival(SQUEEZE_RING, 1, 32'h0f40_0000 + k, k % 4);
      wait_arrivals(4000, "rings behind scans setup");
      for (int k = 0; k < 16 * SQUEEZE_SEGMENTS; k++) begin
        if (k % 8 == 3 || k % 8 == 6) push_request(SQUEEZE_RING, 1, 1'b0, 32'h0f40_0000 + k, 32'hffff_ffff);
      end
      wait_quiet(40000, "holes in every row");

      // The misses take every read slot before the threshold is written, so a threshold above
      // the free segments starts a normal pass before any arrival waits
      start_stream(0, 32'h0f7f_ffff, SCAN_RINGS);
      cycles(200);
      set_config(threshold);
      cycles(200);
      read_status(free_segments, free_slots);
      $display("%s: %0d messages in ring %0d, %0d free segments, %0d free slots, threshold %0d", what,
               model.count(SQUEEZE_RING), SQUEEZE_RING, free_segments, free_slots, threshold);

      max_arrival_wait = 0;
      offer_seen = 0;
      for (int k = 0; k < 16 * (free_segments - 1); k++) push_arrival(FILL_RING, 3, 32'h0f60_0000 + k, k % 4);
      while (arrival_queue.size() != 0) begin
        @(posedge clk);
        if (arrival_offer_edge != offer_seen) begin
          offer_seen = arrival_offer_edge;
          results_before = results_taken;
        end
        if (arrival_offer_edge != 0 && cycle - arrival_offer_edge > SCAN_WAIT_LIMIT) begin
          $display("%s: longest arrival wait %0d cycles", what, cycle - arrival_offer_edge);
          read_status(free_segments, free_slots);
          $display("%s: arrival offered at clk edge %0d after %0d of ring %0d, %0d misses taken since", what,
                   arrival_offer_edge, model.count(FILL_RING), FILL_RING, results_taken - results_before);
          $display("%s: STATUS %0d free segments, %0d free slots", what, free_segments, free_slots);
          fail($sformatf("%s: an arrival has waited %0d cycles for a segment, limit %0d", what,
                         cycle - arrival_offer_edge, SCAN_WAIT_LIMIT));
        end
      end
      $display("%s: longest arrival wait %0d cycles", what, max_arrival_wait);
      stop_stream();
      wait_quiet(20000, what);
      check_status(SCAN_RINGS + 2, what);
    endtask

    // Flush run

    static task test_flush();
      bit error;
      bit seen_running;
      int flush_reads;
      logic [31:0] data;
      logic [31:0] echo;
      int unsigned arrivals_before;

      // Two loaded rings and one busy ring
      for (int k = 0; k < 600; k++) push_arrival(0, k % 7, 32'h0f00_0000 + k, k % 4);
      for (int k = 0; k < 300; k++) push_arrival(2, k % 7, 32'h0f20_0000 + k, k % 4);
      for (int k = 0; k < 64; k++) push_arrival(1, 1, 32'h0f10_0000 + k, k % 4);
      wait_arrivals(4000, "flush setup");
      wait_quiet();
      start_stream(1, 32'hffff_ffff);

      // Disable both, then enable during the flush
      reg_access(1'b1, ADDRESS_RING_CTRL + 0, 32'h0, error, echo);
      if (error) fail("disabling ring 0 answered with an error");
      model.set_enable(0, 1'b0);
      reg_access(1'b1, ADDRESS_RING_CTRL + 2, 32'h0, error, echo);
      if (error) fail("disabling ring 2 answered with an error");
      model.set_enable(2, 1'b0);
      $display("rings 0 and 2 disabled at clk edge %0d", cycle);
      reg_expect_error(1'b1, ADDRESS_RING_CTRL + 2, 32'h1, "enable during the flush");
      for (int k = 0; k < 8; k++) begin
        push_arrival(k % 2 ? 2 : 0, 1, 32'h0f00_0000 + k, 0);
        push_request(k % 2 ? 2 : 0, 1, 1'b1, 32'h0f00_0000 + k, 32'h0);
      end
      seen_running = 1'b0;
      for (int poll = 0; poll < 200; poll++) begin
        reg_read(ADDRESS_RING_CTRL + 0, data);
        if (data[0]) fail("RING_CTRL enable reads 1 after it was cleared");
        if (data[1]) seen_running = 1'b1;
        flush_reads = poll + 1;
        if (poll == 3) stop_stream();
        if (!data[1] && poll > 3) break;
        if (poll == 199) fail("flush of ring 0 did not finish");
      end
      if (!seen_running) fail("RING_CTRL flush bit never read 1 during the flush of 600 messages");
      $display("flush of ring 0 seen running, done after %0d reads", flush_reads);
      for (int poll = 0; poll < 200; poll++) begin
        reg_read(ADDRESS_RING_CTRL + 2, data);
        if (!data[1]) break;
        if (poll == 199) fail("flush of ring 2 did not finish");
      end
      wait_quiet();

      // Everything of the flushed rings is back
      check_status(1, "after the flush");
      reg_expect(ADDRESS_RING_COUNT + 0, 0, 32'h7ff, "flushed ring");
      reg_expect(ADDRESS_RING_COUNT + 2, 0, 32'h7ff, "flushed ring");
      check_global_counters("flush");

      // Writing the value the bit holds changes nothing
      reg_write(ADDRESS_RING_CTRL + 2, 32'h0);
      reg_expect(ADDRESS_RING_CTRL + 2, 0, 32'h3, "disabled ring written 0");

      // Reuse of the flushed ring
      enable_ring_when_flushed(0, 4);
      reg_expect(ADDRESS_RING_CTRL + 0, 1, 32'h3, "re-enabled ring");
      push_take_oldest(0);
      wait_quiet();
      arrivals_before = model.ring_arrivals[0];
      for (int k = 0; k < 200; k++) begin
        push_arrival(0, k % 3, 32'h0f30_0000 + k % 8, k % 4);
        if (k % 2) push_request(0, (k / 2) % 3, k % 4 == 1, 32'h0f30_0000 + k % 8, 32'hffff_fff8);
      end
      wait_quiet();
      reg_write(ADDRESS_RING_CTRL + 0, 32'h1);
      for (int k = model.count(0); k > 0; k--) push_take_oldest(0);
      wait_quiet();
      check_ring_counters(0, "reused ring");
      enable_ring_when_flushed(2, 4);
      push_take_oldest(2);
      wait_quiet();

      // A request right after the disable, at a different delay each time
      for (int delay = 0; delay < 16; delay++) begin
        for (int k = 0; k < 24; k++) push_arrival(4, 1, 32'h0f40_0000 + k, k % 4);
        set_ring_enable(4, 1'b0, error);
        if (error) fail("disabling ring 4 answered with an error");
        cycles(delay);
        push_take_oldest(4);
        push_arrival(4, 1, 32'h0f40_00ff, 0);
        push_take_oldest(4);
        wait_quiet();
        enable_ring_when_flushed(4, 20);
      end
      check_status(3, "end of flush run");

      // On every ring, a request that waits in the request queue when its ring is disabled still
      // takes its message, at each place in the queue
      measure_stall(1);
      for (int ring = 0; ring < rings; ring++) begin
        for (int place = 1; place <= 4; place++) begin
          push_arrival(ring, 6, 32'h0f70_0000 + place, place % 4);
          wait_quiet();
          hold_request(ring ^ 1, place, ring, 6, 32'h0f70_0000 + place);
          reg_access(1'b1, ADDRESS_RING_CTRL + ring, 32'h0, error, echo);
          if (error) fail($sformatf("disabling ring %0d answered with an error", ring));
          model.set_enable(ring, 1'b0);
          cycles(60);
          res_ready_mode = READY_ALWAYS;
          wait_quiet();
          enable_ring_when_flushed(ring, 20);
        end
      end
      check_status(1, "after the held requests");

      flush_behind_pass();
      request_after_disable();
    endtask

    // Ring 1 has a hole in every other place, so CONFIG 127 starts a normal pass on it, and
    // requests of rings 2 to 15 on every edge take the read slots that the pass asks for.
    // The flush of ring 0 must still get its read slots and finish.
    localparam int FLUSH_LIMIT = 3000;

    static task flush_behind_pass();
      bit error;
      logic [31:0] data;
      logic [31:0] echo;
      int unsigned start;

      // Ring setup
      queue_reset(12);
      set_config(0);
      for (int k = 0; k < 200; k++) push_arrival(0, 1, 32'h0f80_0000 + k, k % 4);
      for (int k = 0; k < 240; k++) push_arrival(1, 1, 32'h0f90_0000 + k, k % 4);
      for (int ring = 2; ring < 16; ring++) begin
        for (int k = 0; k < 8; k++) push_arrival(ring, 1, 32'h0fa0_0000 + 16 * ring + k, k % 4);
      end
      wait_arrivals(2000, "flush behind a pass setup");
      for (int k = 1; k < 240; k += 2) push_request(1, 1, 1'b0, 32'h0f90_0000 + k, 32'hffff_ffff);
      wait_quiet();

      // Requests on every edge, then the squeeze, then the flush
      start_stream(2, 32'h0, 14, 32'h0);
      cycles(300);
      reg_write(ADDRESS_CONFIG, 127);
      cycles(100);
      reg_access(1'b1, ADDRESS_RING_CTRL + 0, 32'h0, error, echo);
      if (error) fail("disabling ring 0 answered with an error");
      model.set_enable(0, 1'b0);
      start = cycle;
      do begin
        reg_read(ADDRESS_RING_CTRL + 0, data);
        if (data[1] && cycle - start > FLUSH_LIMIT) begin
          reg_read(ADDRESS_RING_COUNT + 0, echo);
          fail($sformatf("flush of ring 0 still running %0d cycles after the disable, RING_COUNT %0d, %s %0d cycles",
                         cycle - start, echo[10:0], "expected done within", FLUSH_LIMIT));
        end
      end while (data[1]);
      $display("flush of ring 0 behind a pass on ring 1 done within %0d cycles", cycle - start);
      stop_stream();
      wait_quiet();

      // Everything of ring 0 is back
      reg_expect(ADDRESS_RING_COUNT + 0, 0, 32'h7ff, "ring flushed behind a pass");
      check_status(15, "after the flush behind a pass");
      enable_ring_when_flushed(0, 4);
      for (int k = model.count(1); k > 0; k--) push_take_oldest(1);
      wait_quiet();
    endtask

    // Four misses over 113 rows of ring 1 hold the scan slots, so request B of ring 0 waits
    // in the admission register while ring 0 is disabled. B was accepted with the ring enabled
    // and takes its message. C and D come after the write's response and must miss, although C
    // is admitted behind B's claim, and the flush then removes the rest of ring 0.
    static task request_after_disable();
      bit error;
      logic [31:0] data;
      logic [31:0] echo;
      int b_id;

      queue_reset(12);
      for (int k = 0; k < 900; k++) push_arrival(1, 1, 32'h0fc0_0000 + k, k % 4);
      for (int k = 0; k < 20; k++) push_arrival(0, 1, k, k % 4);
      wait_arrivals(4000, "request after a disable setup");
      wait_quiet();

      for (int k = 0; k < 4; k++) push_request(1, 9, 1'b0, 32'h0000_0bad, 32'hffff_ffff);
      push_request(0, 1, 1'b0, 32'd5, 32'hffff_ffff);
      while (request_queue.size() != 0) @(posedge clk);
      b_id = -1;
      for (int id = 0; id < 256; id++) begin
        if (id_in_flight[id] && accepted_ring[id] == 0) b_id = id;
      end
      if (b_id < 0) fail("request B of ring 0 not in flight after its acceptance");

      reg_access(1'b1, ADDRESS_RING_CTRL + 0, 32'h0, error, echo);
      if (error) fail("disabling ring 0 answered with an error");
      model.set_enable(0, 1'b0);
      $display("ring 0 disabled at clk edge %0d, request B accepted at edge %0d", cycle, accepted_edge[b_id]);
      if (!id_in_flight[b_id]) fail("request B finished before the disable's response, so C is not admitted behind it");
      push_request(0, 0, 1'b1, 32'h0, 32'h0);
      push_request(0, 1, 1'b0, 32'd0, 32'hffff_ffff);
      wait_quiet();

      for (int poll = 0; poll < 200; poll++) begin
        reg_read(ADDRESS_RING_CTRL + 0, data);
        if (!data[1]) break;
        if (poll == 199) fail("flush of ring 0 did not finish after the requests behind the disable");
      end
      check_ring_counters(0, "requests behind the disable");
      check_global_counters("requests behind the disable");
      enable_ring_when_flushed(0, 20);
    endtask

    // Queue reset run

    static task test_reset_clk();
      bit error;
      bit received;
      frame_t sent;
      frame_t response;
      logic [31:0] data;
      int delays[3] = '{1, 4, -2};

      set_config(50);
      set_ring_enable(9, 1'b0, error);
      if (error) fail("disabling ring 9 answered with an error");

      foreach (delays[round]) begin
        // Traffic with results pending
        for (int k = 0; k < 40; k++) push_arrival(k % 4, k % 3, 32'h7700_0000 + k % 4, k % 4);
        wait_arrivals(400, "reset setup");
        res_ready_mode = READY_RANDOM;
        res_ready_percent = 30;
        start_traffic(0, 4);
        cycles(200);

        // A CONFIG write in flight when rst_n falls, or still coming in
        sent = make_frame(KIND_WRITE, 2'd0, 4'd0, ADDRESS_CONFIG, 32'd77 + round);
        if (delays[round] < 0) begin
          fork
            ring_send(sent);
            begin
              repeat (4 + delays[round]) @(negedge ring_clk);
              @(negedge clk);
              rst_n = 1'b0;
            end
          join
        end else begin
          ring_send(sent);
          repeat (delays[round]) @(posedge ring_clk);
          @(negedge clk);
          rst_n = 1'b0;
        end
        ring_receive(RING_TIMEOUT, response, received);
        if (!received) fail("no response to the CONFIG write in flight at the reset");
        check_response(sent, response, error, data);
        if (error) $display("reset round %0d: CONFIG write in flight answered with an error", round);
        else $display("reset round %0d: CONFIG write in flight done", round);

        // During the reset accesses fail and frames for others are forwarded
        reg_expect_error(1'b0, ADDRESS_ID, 32'h0, "read during the clk reset");
        sent = make_frame(KIND_READ, 2'd0, 4'd1, 16'h0042, 32'h0);
        ring_send(sent);
        ring_receive(RING_TIMEOUT, response, received);
        if (!received || response != make_frame(KIND_READ, 2'd0, 4'd0, 16'h0042, 32'h0)) begin
          fail($sformatf("frame forwarded during the clk reset came out as %s", frame_text(response)));
        end

        // Offers from edge 1 after the release
        stop_traffic();
        res_ready_mode = READY_ALWAYS;
        clear_stimulus();
        for (int ring = 0; ring < 4; ring++) push_take_oldest(ring);
        push_request(9, 0, 1'b1, 32'h0, 32'h0);
        push_arrival(0, 1, 32'h7800_0000, 1);
        push_arrival(9, 1, 32'h7800_0001, 1);
        push_request(0, 1, 1'b0, 32'h7800_0000, 32'hffff_ffff);
        wait (reset_edges >= 12);
        @(negedge clk);
        rst_n = 1'b1;

        // Register access right after the release
        for (int attempt = 0; attempt < 20; attempt++) begin
          sent = make_frame(KIND_READ, 2'd0, 4'd0, ADDRESS_CONFIG, 32'h0);
          ring_send(sent);
          ring_receive(RING_TIMEOUT, response, received);
          if (!received) fail("no response to the first access after the clk reset");
          check_response(sent, response, error, data);
          if (!error) begin
            if (data[6:0] != CONFIG_RESET_VALUE) fail($sformatf("CONFIG %0d after the clk reset", data[6:0]));
            $display("reset round %0d: first access done after %0d errors, %0.1f ns after clk edge 8", round,
                     attempt, frame_first_time - release_edge8_time);
            break;
          end
          if (release_edges >= 8 && frame_first_time > release_edge8_time + 7 * RING_PERIOD_NS) begin
            fail($sformatf("access %0.1f ns after clk edge 8 of the release answered with an error",
                           frame_first_time - release_edge8_time));
          end
          if (attempt == 19) fail("register accesses keep failing after the clk reset");
        end
        wait_quiet();
        if (first_arrival_after_reset != 9 || first_request_after_reset != 9) begin
          fail($sformatf("first transfers after the reset at edges %0d (arrival) and %0d (request), due at 9",
                         first_arrival_after_reset, first_request_after_reset));
        end

        // Nothing of the write lands later, and the queue state is the reset one
        cycles(300);
        reg_expect(ADDRESS_CONFIG, CONFIG_RESET_VALUE, 32'h7f, "CONFIG after the clk reset");
        reg_expect(ADDRESS_RING_CTRL + 9, 1, 32'h3, "RING_CTRL after the clk reset");
        check_global_counters("after the clk reset");
        for (int ring = 0; ring < 4; ring++) check_ring_counters(ring, "after the clk reset");
        check_ring_counters(9, "after the clk reset");
        check_status(2, "after the clk reset");

        // Normal traffic again
        start_traffic(0, 4);
        cycles(300);
        stop_traffic();
        wait_quiet();
        for (int ring = 0; ring < 4; ring++) begin
          for (int k = model.count(ring); k > 0; k--) push_take_oldest(ring);
        end
        wait_quiet();
        set_config(50);
        set_ring_enable(9, 1'b0, error);
      end

      // Four long scans cut by the reset, ring 7 filled first from segment 0
      queue_reset(12);
      for (int ring = 7; ring >= 4; ring--) begin
        for (int k = 0; k < 96; k++) push_arrival(ring, 2, 32'h7900_0000 + k, k % 4);
      end
      wait_arrivals(1000, "long scan setup");
      cycles(20);
      for (int ring = 4; ring <= 7; ring++) push_request(ring, 5, 1'b0, 32'h7a00_0000, 32'hffff_ffff);
      wait (request_queue.size() == 0);
      cycles(8);
      queue_reset(4);

      // A scan slot still running after the reset follows the link of the last request's first segment,
      // segment 0 of ring 7, so it keeps reading segment 1. These arrivals fill segments 0 to 2 again,
      // and such a slot would take one of them for its old request.
      for (int k = 0; k < 48; k++) push_arrival(4, 5, 32'h7a00_0000, k % 4);
      wait_arrivals(400, "arrivals after the cut scans");
      cycles(200);
      for (int k = 0; k < 48; k++) push_request(4, 5, 1'b0, 32'h7a00_0000, 32'hffff_ffff);
      wait_quiet();
      check_ring_counters(4, "after the cut scans");
      check_status(1, "after the cut scans");

      // rst_n falls early, halfway and late in a cycle
      reset_under_load(0.1);
      reset_under_load(period_ns / 2.0);
      reset_under_load(period_ns - 0.1);
    endtask

    // Arrivals and requests are offered on every edge with results coming out when rst_n
    // falls. The monitor takes the transfers of edges 1 and 2 into the model and empties it
    // at edge 3, where no port may accept anything.
    static task reset_under_load(real fall_ns);
      int unsigned start;

      // Traffic on four rings
      for (int k = 0; k < 64; k++) push_arrival(k % 4, 1, 32'h7b00_0000 + k, k % 4);
      wait_arrivals(400, "reset under load setup");
      for (int k = 0; k < 400; k++) begin
        push_arrival(k % 4, 1, 32'h7b10_0000 + k, k % 4);
        push_take_oldest((k + 1) % 4);
      end

      // Reset after an edge with a transfer on every port
      start = cycle;
      do begin
        @(posedge clk);
        if (cycle - start > 200) fail("reset under load: no edge with a transfer on every port");
      end while (!(arr_valid && arr_ready && req_valid && req_ready && res_valid && res_ready));
      #(fall_ns);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      if (arr_ready || req_ready || res_valid) begin
        fail($sformatf("arr_ready %0b req_ready %0b res_valid %0b at clk edge 3 of rst_n low, %s %0.3f ns %s",
                       arr_ready, req_ready, res_valid, "expected all low, rst_n fell", fall_ns, "after an edge"));
      end

      // Release and an empty queue
      clear_stimulus();
      wait (reset_edges >= 12);
      @(negedge clk);
      rst_n = 1'b1;
      wait (release_edges >= 9);
      repeat (10) @(posedge ring_clk);
      for (int ring = 0; ring < 4; ring++) check_ring_counters(ring, "after a reset under load");
      check_global_counters("after a reset under load");
      check_status(0, "after a reset under load");
    endtask

    // Ring reset run

    static task ring_reset_pulse(int hold_edges);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (hold_edges) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
    endtask

    // Returns at the given ring_clk edge after the release, so the next flit lands on the edge after it
    static task wait_ring_edge(int edge_number);
      while (ring_cycle < ring_release_cycle + edge_number) @(posedge ring_clk);
    endtask

    static task test_reset_ring();
      frame_t sent;
      frame_t response;
      bit received;
      bit error;
      logic [31:0] data;
      int config_value;

      set_config(40);
      config_value = 40;
      res_ready_mode = READY_RANDOM;
      res_ready_percent = 60;
      start_traffic(0, 6);
      cycles(100);

      // A write cut after two flits is dropped, and a frame at release edge 4 is handled
      sent = make_frame(KIND_WRITE, 2'd0, 4'd0, ADDRESS_CONFIG, 32'd99);
      fork
        ring_send(sent);
        begin
          repeat (2) @(negedge ring_clk);
          ring_reset_pulse(8);
        end
      join
      wait_ring_edge(3);
      sent = make_frame(KIND_READ, 2'd0, 4'd0, ADDRESS_CONFIG, 32'h0);
      ring_send(sent);
      if (frame_first_edge != 4) fail($sformatf("bench sent the frame at ring_clk edge %0d, not 4", frame_first_edge));
      ring_receive(RING_TIMEOUT, response, received);
      if (!received) fail("no response to the access at ring_clk edge 4 after the ring reset");
      check_response(sent, response, error, data);
      if (error || data[6:0] != config_value) begin
        fail($sformatf("CONFIG reads %0d (error %0b) after a cut write", data[6:0], error));
      end

      // A whole write, then the ring reset at once
      sent = make_frame(KIND_WRITE, 2'd0, 4'd0, ADDRESS_CONFIG, 32'd45);
      ring_send(sent);
      ring_reset_pulse(6);
      wait_ring_edge(3);
      sent = make_frame(KIND_READ, 2'd0, 4'd0, ADDRESS_CONFIG, 32'h0);
      ring_send(sent);
      ring_receive(RING_TIMEOUT, response, received);
      if (!received) fail("no response to the access right after the second ring reset");
      check_response(sent, response, error, data);
      if (error || (data[6:0] != 40 && data[6:0] != 45)) begin
        fail($sformatf("CONFIG reads %0d (error %0b), expected 40 or 45", data[6:0], error));
      end
      config_value = data[6:0];
      ring_expect_nothing(20, "after the second ring reset");

      // A response cut by the ring reset
      sent = make_frame(KIND_READ, 2'd0, 4'd0, ADDRESS_ID, 32'h0);
      ring_send(sent);
      for (int step = 0; step < RING_TIMEOUT && !ring_out_valid; step++) @(posedge ring_clk);
      if (!ring_out_valid) fail("no response to the read of ID before the third ring reset");
      @(posedge ring_clk);
      ring_reset_pulse(6);
      wait_ring_edge(3);
      ring_frames.delete();

      // A frame starting at release edge 2 is dropped
      ring_reset_pulse(6);
      wait_ring_edge(1);
      sent = make_frame(KIND_READ, 2'd0, 4'd0, ADDRESS_ID, 32'h0);
      ring_send(sent);
      if (frame_first_edge != 2) fail($sformatf("bench sent the frame at ring_clk edge %0d, not 2", frame_first_edge));
      ring_expect_nothing(60, "for a frame that started at ring_clk edge 2 after the release");

      // An access at the first edge allowed
      ring_reset_pulse(5);
      wait_ring_edge(3);
      sent = make_frame(KIND_READ, 2'd0, 4'd0, ADDRESS_CONFIG, 32'h0);
      ring_send(sent);
      ring_receive(RING_TIMEOUT, response, received);
      if (!received) fail("no response to the access at ring_clk edge 4 after the last ring reset");
      check_response(sent, response, error, data);
      if (error || data[6:0] != config_value) fail($sformatf("CONFIG reads %0d (error %0b)", data[6:0], error));

      // The queue went on undisturbed
      stop_traffic();
      res_ready_mode = READY_ALWAYS;
      wait_quiet();
      for (int ring = 0; ring < 6; ring++) check_ring_counters(ring, "after the ring resets");
      check_global_counters("after the ring resets");
      check_status(6, "after the ring resets");
    endtask

    // Register ring run

    static task expect_forward(frame_t sent, frame_t wanted, string what);
      frame_t response;
      bit received;
      ring_send(sent);
      ring_receive(RING_TIMEOUT, response, received);
      if (!received) fail($sformatf("%s: frame %s not forwarded", what, frame_text(sent)));
      if (response != wanted) begin
        fail($sformatf("%s: frame %s came out as %s, expected %s", what, frame_text(sent),
                       frame_text(response), frame_text(wanted)));
      end
      ring_expect_nothing(12, what);
    endtask

    static task test_regring();
      logic [31:0] data;
      frame_t sent;
      frame_t foreign;
      frame_t first;
      frame_t second;
      bit received;
      bit error;
      int free_segments;
      int free_slots;

      // Configuration and status after reset
      reg_expect(ADDRESS_CONFIG, CONFIG_RESET_VALUE, 32'h7f, "CONFIG reset value");
      set_config(45);
      set_config(127);
      set_config(0);
      set_config(CONFIG_RESET_VALUE);
      read_status(free_segments, free_slots);
      if (free_segments != STORE_SEGMENTS || free_slots != HANDLE_SLOTS) begin
        fail($sformatf("STATUS gives %0d free segments and %0d free slots after reset", free_segments, free_slots));
      end
      for (int ring = 0; ring < rings; ring++) begin
        reg_expect(ADDRESS_RING_CTRL + ring, 1, 32'h3, "RING_CTRL reset value");
      end

      // Counters against the bench's own counts
      set_ring_enable(rings - 1, 1'b0, error);
      for (int k = 0; k < 300; k++) begin
        push_arrival(k % 5 == 4 ? rings - 1 : k % 4, k % 3, 32'h0900 + k % 6, k % 4);
        if (k % 2) begin
          push_request((k / 2) % 4, (k / 3) % 3, k % 3 == 0, 32'h0900 + k % 7, k % 5 ? 32'hffff_ffff : 32'h0);
        end
        if (k % 50 == 0) push_request(rings - 1, 0, 1'b1, 32'h0, 32'h0);
      end
      wait_quiet();
      for (int ring = 0; ring < rings; ring++) check_ring_counters(ring, "counters after traffic");
      check_global_counters("counters after traffic");
      check_status(5, "after traffic");
      enable_ring_when_flushed(rings - 1, 4);

      // A write clears a counter
      reg_write(ADDRESS_RING_ARRIVALS + 1, 32'hffff_ffff);
      model.clear_counter(ADDRESS_RING_ARRIVALS + 1);
      reg_write(ADDRESS_RING_HITS + 2, 32'h0000_0001);
      model.clear_counter(ADDRESS_RING_HITS + 2);
      reg_write(ADDRESS_RING_MISSES + 3, 32'h8000_0000);
      model.clear_counter(ADDRESS_RING_MISSES + 3);
      reg_write(ADDRESS_DROPPED, 32'h0);
      model.clear_counter(ADDRESS_DROPPED);
      reg_write(ADDRESS_INVALID, 32'h0);
      model.clear_counter(ADDRESS_INVALID);
      for (int ring = 0; ring < 4; ring++) check_ring_counters(ring, "cleared counters");
      check_global_counters("cleared counters");

      // Error responses
      reg_expect_error(1'b0, 16'h0005, 32'h0, "unmapped");
      reg_expect_error(1'b1, 16'h0005, 32'h1, "unmapped");
      reg_expect_error(1'b0, 16'h00ff, 32'h0, "unmapped");
      reg_expect_error(1'b0, 16'h0600, 32'h0, "unmapped");
      reg_expect_error(1'b0, 16'hffff, 32'h0, "unmapped");
      reg_expect_error(1'b0, 16'h0120, 32'h0, "ring 32");
      for (int base = 1; base <= 5; base++) begin
        reg_expect_error(1'b0, (base << 8) + rings, 32'h0, "ring number at RINGS");
        reg_expect_error(1'b1, (base << 8) + rings, 32'h0, "ring number at RINGS");
      end
      reg_expect_error(1'b0, 16'h0100 + 31, 32'h0, "ring 31");
      reg_expect_error(1'b1, ADDRESS_ID, 32'h0, "ID is read-only");
      reg_expect_error(1'b1, ADDRESS_STATUS, 32'h0, "STATUS is read-only");
      reg_expect_error(1'b1, ADDRESS_RING_COUNT + 0, 32'h0, "RING_COUNT is read-only");
      reg_expect(ADDRESS_RING_COUNT + 0, model.count(0), 32'h7ff, "RING_COUNT after a refused write");
      read_id();
      reg_expect(ADDRESS_CONFIG, CONFIG_RESET_VALUE, 32'h7f, "CONFIG after refused writes");

      // Forwarding
      expect_forward(make_frame(KIND_READ, 2'd0, 4'd2, 16'h1234, 32'h0000_abcd),
                     make_frame(KIND_READ, 2'd0, 4'd1, 16'h1234, 32'h0000_abcd), "hop 2 read");
      expect_forward(make_frame(KIND_WRITE, 2'd0, 4'd15, ADDRESS_CONFIG, 32'h0000_0011),
                     make_frame(KIND_WRITE, 2'd0, 4'd14, ADDRESS_CONFIG, 32'h0000_0011), "hop 15 write");
      expect_forward(make_frame(KIND_WRITE, 2'd0, 4'd1, ADDRESS_CONFIG, 32'h0000_0012),
                     make_frame(KIND_WRITE, 2'd0, 4'd0, ADDRESS_CONFIG, 32'h0000_0012), "hop 1 write");
      for (int kind = 2; kind < 4; kind++) begin
        foreign = make_frame(kind, kind - 2, 4'(kind * 3), 16'h0001, 32'hc0de_0000 + kind);
        expect_forward(foreign, foreign, "response");
      end
      foreign = make_frame(KIND_READ_RESPONSE, 2'd0, 4'd0, ADDRESS_ID, 32'h5555_aaaa);
      expect_forward(foreign, foreign, "response with hop 0");
      reg_expect(ADDRESS_CONFIG, CONFIG_RESET_VALUE, 32'h7f, "CONFIG after forwarded writes");

      // Two frames back to back keep their order
      sent = make_frame(KIND_READ, 2'd0, 4'd3, 16'h0777, 32'h0);
      foreign = make_frame(KIND_WRITE_RESPONSE, 2'd1, 4'd0, 16'h0888, 32'h0);
      ring_send_frames('{sent, foreign});
      ring_receive(RING_TIMEOUT, first, received);
      ring_receive(RING_TIMEOUT, second, received);
      if (!received || first != make_frame(KIND_READ, 2'd0, 4'd2, 16'h0777, 32'h0) || second != foreign) begin
        fail($sformatf("frames in a row came out as %s, %s", frame_text(first), frame_text(second)));
      end

      // A foreign response meeting this node's own response waits and is not lost
      for (int gap = 0; gap < 16; gap++) begin
        sent = make_frame(KIND_READ, 2'd0, 4'd0, ADDRESS_ID, 32'h0);
        foreign = make_frame(KIND_READ_RESPONSE, 2'd0, 4'd2, 16'h0400 + gap, 32'h1234_0000 + gap);
        ring_send(sent);
        repeat (gap) @(posedge ring_clk);
        ring_send(foreign);
        ring_receive(RING_TIMEOUT, first, received);
        if (!received) fail("no frame after an access and a foreign response");
        ring_receive(RING_TIMEOUT, second, received);
        if (!received) fail($sformatf("one of two frames lost (gap %0d): got %s", gap, frame_text(first)));
        if (first == foreign) first = second;
        else if (second != foreign) fail($sformatf("foreign response lost (gap %0d)", gap));
        check_response(sent, first, error, data);
        if (error || data[31:16] != 16'h554d) fail($sformatf("ID read beside a foreign frame gave %08h", data));
        ring_expect_nothing(8, "after a foreign response");
      end
    endtask

    // Latency run

    static task test_latency();
      int latency [5];
      int largest_step;
      int unsigned at;
      int unsigned stalls;

      // One message, then its request on an idle queue
      push_arrival(0, 1, 32'h0011, 1);
      wait_arrivals(100, "latency setup");
      cycles(30);
      push_request(0, 1, 1'b0, 32'h0011, 32'hffff_ffff);
      wait_quiet();
      latency[0] = last_result_latency;
      $display("FIGURE first_row_hit_cycles %0d", latency[0]);
      if (latency[0] > 10) fail($sformatf("first-row hit took %0d cycles", latency[0]));

      // k full rows of other messages ahead of the match
      largest_step = 0;
      for (int rows_ahead = 1; rows_ahead <= 4; rows_ahead++) begin
        for (int k = 0; k < 8 * rows_ahead; k++) push_arrival(rows_ahead, 1, 32'h0020, 0);
        push_arrival(rows_ahead, 1, 32'h0021, 2);
        wait_arrivals(200, "row setup");
        cycles(30);
        push_request(rows_ahead, 1, 1'b0, 32'h0021, 32'hffff_ffff);
        wait_quiet();
        latency[rows_ahead] = last_result_latency;
        if (latency[rows_ahead] - latency[rows_ahead - 1] > largest_step) begin
          largest_step = latency[rows_ahead] - latency[rows_ahead - 1];
        end
      end
      $display("latency by rows ahead: %0d %0d %0d %0d %0d", latency[0], latency[1], latency[2], latency[3],
               latency[4]);
      $display("FIGURE row_step_cycles %0d", largest_step);
      if (largest_step > 1) fail($sformatf("a further row added %0d cycles", largest_step));

      // Oldest-first requests of one ring two to four edges apart. The request before each one
      // is in a scan slot with its first row's outcome open, so each starts one place after that
      // request's claim and hits in the first row that it reads, also where that place lies in
      // the next row.
      for (int spacing = 2; spacing <= 4; spacing++) begin
        for (int k = 0; k < 32; k++) push_arrival(5, 3, 32'h0040_0000 + k, k % 4);
        wait_arrivals(400, "spaced requests setup");
        cycles(30);
        window_results = 0;
        window_start = cycle + 2;
        window_end = window_start + 1000;
        at = cycle + 4;
        for (int k = 0; k < 32; k++) push_take_oldest(5, at + spacing * k);
        wait_quiet();
        window_end = 0;
        $display("requests %0d edges apart: latency %0d to %0d", spacing, window_latency_min, window_latency_max);
        if (window_results != 32 || window_latency_max != latency[0]) begin
          fail($sformatf("%0d of 32 requests %0d edges apart taken, latency %0d to %0d, expected all at %0d",
                         window_results, spacing, window_latency_min, window_latency_max, latency[0]));
        end
      end

      // Requests on every edge to a ring with a tail segment full of holes are all taken at once,
      // with the squeeze wanted
      for (int ring = 0; ring < 5; ring++) begin
        for (int k = model.count(ring); k > 0; k--) push_take_oldest(ring);
      end
      wait_quiet();
      set_config(127);
      for (int ring = 0; ring < rings; ring++) begin
        for (int k = 0; k < 64; k++) push_arrival(ring, 2, 32'h0030_0000 + k, k % 4);
        wait_arrivals(400, "stream setup");
        for (int k = 48; k < 64; k++) push_request(ring, 2, 1'b0, 32'h0030_0000 + k, 32'hffff_ffff);
        wait_quiet();
        cycles(50);
        at = cycle + 4;
        for (int k = 0; k < 48; k++) push_take_oldest(ring, at + k);
        wait (request_queue.size() <= 40);
        request_ready_low_edges = 0;
        wait (request_queue.size() == 0);
        stalls = request_ready_low_edges;
        wait_quiet();
        if (stalls != 0) fail($sformatf("requests to ring %0d on every edge stalled %0d times", ring, stalls));
      end
    endtask

    // Sustained workload runs

    localparam int WINDOW_CYCLES = 4096;

    static task test_workload(int ring_count);
      int total;
      real appends_per_cycle;
      real scan_entries_per_cycle;

      // Each request follows its arrival by two edges, so it hits the oldest message in the first row read
      total = WINDOW_CYCLES + 512;
      for (int k = 0; k < total; k++) begin
        push_arrival(k % ring_count, k % 4096, 32'h5000_0000 + k, k % 4, 0, 2);
      end
      wait (arrivals_accepted >= 256);
      @(posedge clk);
      window_arrivals = 0;
      window_results = 0;
      window_start = cycle + 2;
      window_end = window_start + WINDOW_CYCLES;
      wait (cycle >= window_end);
      cycles(2);

      // Every request reads exactly one row of eight entries here, so scanned entries are eight per result
      appends_per_cycle = real'(window_arrivals) / WINDOW_CYCLES;
      scan_entries_per_cycle = 8.0 * window_results / WINDOW_CYCLES;
      $display("window of %0d cycles: %0d arrivals, %0d results", WINDOW_CYCLES, window_arrivals, window_results);
      $display("FIGURE appends_per_cycle %0.3f", appends_per_cycle);
      $display("FIGURE scan_entries_per_cycle %0.3f", scan_entries_per_cycle);
      wait_quiet(20000, "workload");
      if ($rtoi(appends_per_cycle * 1000.0 + 0.5) < 1000) begin
        fail($sformatf("%0.3f appends per cycle", appends_per_cycle));
      end
      if ($rtoi(scan_entries_per_cycle * 1000.0 + 0.5) < 8000) begin
        fail($sformatf("%0.3f scanned entries per cycle", scan_entries_per_cycle));
      end
      check_status(ring_count, "after the workload");
    endtask

    // Sequence wrap run

    static task test_seqwrap();
      // Sixteen old messages hold the first segment of ring 0
      set_config(127);
      for (int k = 0; k < 16; k++) push_arrival(0, 9, 32'h0e00_0000 + k, k % 4);
      wait_arrivals(200, "old segment");

      // 136 segments pass behind it, every arrival taken at once
      for (int batch = 0; batch < 136; batch++) begin
        for (int k = 0; k < 16; k++) push_arrival(0, 3, 32'h0e10_0000 + 16 * batch + k, k % 4, 0, 1);
        wait_quiet(4000, "segments behind the old one");
      end
      check_status(1, "after 136 segments");

      // A new message and its request
      push_arrival(0, 4, 32'h0e0f_ffff, 3);
      push_request(0, 4, 1'b0, 32'h0e0f_ffff, 32'hffff_ffff, cycle + 8);
      wait_quiet();
      for (int k = 0; k < 16; k++) push_take_oldest(0);
      wait_quiet();

      // Scans across segment ends on four rings at once, for more than a whole wrap of their sequences.
      // Each request reads on from the first row of a segment before it reaches its match.
      for (int round = 0; round < 56; round++) begin
        for (int ring = 1; ring <= 4; ring++) begin
          for (int k = 0; k < 40; k++) push_arrival(ring, 6, 32'h0e20_0000 + k, k % 4);
          push_arrival(ring, 7, 32'h0e30_0000 + 8 * round + ring, 1);
        end
        wait_arrivals(1000, "rows ahead of the matches");
        for (int ring = 1; ring <= 4; ring++) begin
          push_request(ring, 7, 1'b0, 32'h0e30_0000 + 8 * round + ring, 32'hffff_ffff);
        end
        wait_quiet();
        for (int ring = 1; ring <= 4; ring++) begin
          for (int k = 0; k < 40; k++) push_take_oldest(ring);
        end
        wait_quiet();
      end
      check_status(5, "after the scans across segment ends");
    endtask

    // Random run

    static task test_random();
      int ring_choices[5];
      int ring;
      bit error;
      logic [31:0] masks [4] = '{32'hffff_ffff, 32'h0, 32'h1, 32'hffff_fffe};

      ring_choices = '{0, 1, 2, rings - 1, rings < 32 ? rings : 3};
      res_ready_mode = READY_RANDOM;
      for (int phase = 0; phase < 4; phase++) begin
        res_ready_percent = 30 + 20 * phase;
        set_config(phase % 2 ? 127 : CONFIG_RESET_VALUE);
        for (int step = 0; step < 1500; step++) begin
          @(posedge clk);
          if (arrival_queue.size() < 3 && random_below(100) < (model.stored() < 300 ? 55 : 30)) begin
            ring = ring_choices[random_below(random_below(8) == 0 ? 5 : 3)];
            push_arrival(ring, random_below(3), 32'h6600_0000 + random_below(4), random_below(4));
          end
          if (request_queue.size() < 3 && random_below(100) < 50) begin
            ring = ring_choices[random_below(random_below(8) == 0 ? 5 : 3)];
            push_request(ring, random_below(3), random_below(10) < 3, 32'h6600_0000 + random_below(4),
                         masks[random_below(4)]);
          end
        end

        // Disable a loaded ring, run traffic around it, then enable it again
        ring = ring_choices[random_below(3)];
        res_ready_mode = READY_ALWAYS;
        set_ring_enable(ring, 1'b0, error);
        if (error) fail($sformatf("disabling ring %0d answered with an error", ring));
        for (int k = 0; k < 30; k++) begin
          push_arrival(ring_choices[k % 3], k % 3, 32'h6600_0000 + k % 4, k % 4);
          push_request(ring_choices[(k + 1) % 3], k % 3, 1'b1, 32'h6600_0000 + k % 4, 32'hffff_ffff);
        end
        enable_ring_when_flushed(ring, 40);
        res_ready_mode = READY_RANDOM;
      end
      res_ready_mode = READY_ALWAYS;
      wait_quiet();
      for (int k = 0; k < 3; k++) check_ring_counters(ring_choices[k], "random traffic");
      check_ring_counters(rings - 1, "random traffic");
      check_global_counters("random traffic");
      check_status(4, "random traffic");
    endtask

    static task run(string name);
      power_on_reset();
      $display("run %s with %0d rings, clk period %0.3f ns", name, rings, period_ns);
      case (name)
        "ordering": test_ordering();
        "limits": test_limits();
        "squeeze": test_squeeze();
        "squeeze_scans": test_squeeze_scans();
        "flush": test_flush();
        "reset_clk": test_reset_clk();
        "reset_ring": test_reset_ring();
        "regring": test_regring();
        "latency": test_latency();
        "workload": test_workload(8);
        "sustained_one_ring": test_workload(1);
        "seqwrap": test_seqwrap();
        "random": test_random();
        default: fail($sformatf("unknown run %s", name));
      endcase
      finish_run();
    endtask

  endclass

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "ordering";
    if ($value$plusargs("seed=%d", seed)) random_state = seed * 32'h2545_f491 + 32'h1;
    if (random_state == 0) random_state = 32'h1;
    case (test_name)
      "squeeze": watchdog_cycles = 400000;
      "seqwrap", "limits", "flush": watchdog_cycles = 200000;
      default: watchdog_cycles = 100000;
    endcase
    run_steps::run(test_name);
  end

endmodule
