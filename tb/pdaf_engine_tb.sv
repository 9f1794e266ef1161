// PDAF engine testbench

`timescale 1ns/1ps

module pdaf_engine_tb;

  // Case memories
  localparam int ROW_WORDS = 2 + 16 * 4096;
  localparam int PROGRAM_WORDS = 4096;
  localparam int RESULT_WORDS = 1024;

  // Program operations, as written by the case generator
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_ROW = 8'h01;
  localparam logic [7:0] OP_ROW_CUT = 8'h02;
  localparam logic [7:0] OP_RING = 8'h03;
  localparam logic [7:0] OP_RING_WAIT = 8'h04;
  localparam logic [7:0] OP_WAIT_RING = 8'h05;
  localparam logic [7:0] OP_IDLE = 8'h06;
  localparam logic [7:0] OP_READY = 8'h07;
  localparam logic [7:0] OP_CORE_RESET_ASSERT = 8'h08;
  localparam logic [7:0] OP_CORE_RESET_RELEASE = 8'h09;
  localparam logic [7:0] OP_RING_RESET = 8'h0A;
  localparam logic [7:0] OP_CHECK_LOST = 8'h0B;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h0C;
  localparam logic [7:0] OP_FIGURE = 8'h0D;
  localparam logic [7:0] OP_FILLER = 8'h0E;
  localparam logic [7:0] OP_ALLOW_LOST = 8'h0F;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_STALL_FIRST = 3;
  localparam int READY_PASS = 4;
  localparam int READY_PERIODIC = 5;

  localparam int BUS_LATENCY = 6;
  localparam longint RING_LATENCY = 5;
  localparam int RESULT_TIMEOUT = 600000;
  localparam int RING_TIMEOUT = 20000;
  localparam int LINE_PAIR_GOAL = 8600;
  localparam logic [63:0] PLACE_BITS = {3'b000, 7'h7F, 6'h3F, 48'h0};

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [271:0] bus_in = '0;
  logic [271:0] bus_out;
  logic sensor_valid = 1'b0;
  logic [23:0] sensor_data = '0;
  logic result_valid;
  logic [63:0] result_data;
  logic result_ready = 1'b0;
  logic [27:0] ring_in = '0;
  logic [27:0] ring_out;
  logic scan_en = 1'b0;
  logic [pdaf_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [pdaf_pkg::SCAN_CHAINS-1:0] scan_out;

  pdaf_engine dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .sensor_valid(sensor_valid),
    .sensor_data(sensor_data),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  real period_ns = 1.0;
  logic [19:0] rows_mem [ROW_WORDS];
  logic [95:0] program_mem [PROGRAM_WORDS];
  logic [63:0] results_mem [RESULT_WORDS];
  int row_count;
  int store_quads;
  int program_count;
  int result_count;

  // Clocks: ring_clk is asynchronous, with an odd phase against clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Failure report
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR: case engine_%s at cycle %0d: %s", test_name, cycle, message);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Core clock monitors
  longint cycle = 0;
  int result_index = 0;
  int lost_seen = 0;
  int lost_total = 0;
  int mismatches = 0;
  int mismatch_limit = 1;
  bit allow_lost = 1'b0;
  int lost_limit = 0;
  int results_moved = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data = '0;
  bit core_reset_active = 1'b1;
  longint reset_low_cycle = -1;
  longint valid_low_cycle = -1;
  int reset_latency = -1;
  logic [271:0] bus_history [BUS_LATENCY + 1];
  longint row_first_result [128];
  int figure_value = -1;

  function automatic string describe(input logic [63:0] value);
    return $sformatf("%016h (disparity %0d confidence %0d min_cost %0d column %0d row %0d edge %0d empty %0d lost %0d)",
                     value, $signed(value[15:0]), value[23:16], value[47:24], value[53:48], value[60:54],
                     value[61], value[62], value[63]);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Reset timing as seen at the ports
    if (!rst_n && reset_low_cycle < 0) begin
      reset_low_cycle = cycle;
    end
    if (reset_low_cycle >= 0 && valid_low_cycle < 0 && !result_valid) begin
      valid_low_cycle = cycle;
    end

    // Bus feedthrough
    for (int i = BUS_LATENCY; i > 0; i--) begin
      bus_history[i] <= bus_history[i - 1];
    end
    bus_history[0] <= bus_in;
    if (cycle > 2 * BUS_LATENCY && bus_out !== bus_history[BUS_LATENCY - 1]) begin
      fail($sformatf("bus_out %h, expected bus_in of %0d cycles before, %h", bus_out, BUS_LATENCY,
                     bus_history[BUS_LATENCY - 1]));
    end

    // Result stream handshake
    if (core_reset_active && reset_latency >= 0 && reset_low_cycle >= 0
        && cycle > reset_low_cycle + longint'(reset_latency) && result_valid !== 1'b0) begin
      fail("result_valid high during a core reset");
    end
    if (!core_reset_active && previous_valid && !previous_ready) begin
      if (result_valid !== 1'b1) begin
        fail("result_valid fell before its beat moved");
      end
      if (result_data !== previous_data) begin
        fail($sformatf("result_data changed from %h to %h before its beat moved", previous_data, result_data));
      end
    end
    previous_valid = result_valid;
    previous_ready = result_ready;
    previous_data = result_data;

    // First result of each window row, for the line pair figure
    if (result_valid === 1'b1 && result_data[53:48] == 6'd0 && !result_data[63]
        && row_first_result[result_data[60:54]] < 0) begin
      row_first_result[result_data[60:54]] <= cycle;
    end

    // Result check
    if (result_valid === 1'b1 && result_ready && !core_reset_active) begin
      logic [63:0] expected;
      results_moved = results_moved + 1;
      if (result_index >= result_count) begin
        fail($sformatf("result %0d not expected: got %s", result_index, describe(result_data)));
      end
      expected = results_mem[1 + result_index];
      if (result_data[63]) begin
        expected = (expected & PLACE_BITS) | 64'h8000_0000_0000_0000;
        lost_seen = lost_seen + 1;
        lost_total = lost_total + 1;
        if (!allow_lost || (lost_limit > 0 && result_index >= lost_limit)) begin
          fail($sformatf("result %0d flagged lost where no stall allows it: %s", result_index, describe(result_data)));
        end
      end
      if (result_data !== expected) begin
        $display("ERROR: result %0d expected %s", result_index, describe(expected));
        $display("ERROR: result %0d got      %s", result_index, describe(result_data));
        mismatches++;
        if (mismatches >= mismatch_limit) begin
          fail($sformatf("result %0d differs", result_index));
        end
      end
      if (result_data[53:48] == 6'd0 || result_index + 1 == result_count) begin
        $display("progress: cycle %0d result %0d of %0d, window row %0d", cycle, result_index + 1, result_count,
                 result_data[60:54]);
      end
      result_index = result_index + 1;
    end
  end

  // Result ready
  int ready_mode = READY_LOW;
  int ready_parameter = 0;
  int ready_count = 0;
  int ready_base = 0;
  bit stall_started = 1'b0;
  logic [15:0] lfsr = 16'hACE1;

  always @(negedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    bus_in <= {bus_in[255:0], lfsr ^ 16'(cycle)};
    case (ready_mode)
      READY_HIGH: result_ready <= 1'b1;
      READY_RANDOM: result_ready <= (int'(lfsr[7:0]) >= ready_parameter);
      READY_LOW: result_ready <= 1'b0;
      READY_STALL_FIRST: begin
        if (!stall_started && result_valid === 1'b1) begin
          stall_started = 1'b1;
          ready_count = 0;
          $display("progress: cycle %0d result stall of %0d cycles starts", cycle, ready_parameter);
        end
        if (stall_started) begin
          ready_count++;
        end
        if (stall_started && ready_count > ready_parameter) begin
          result_ready <= 1'b1;
          ready_mode = READY_HIGH;
          $display("progress: cycle %0d result stall ends", cycle);
        end else begin
          result_ready <= 1'b0;
        end
      end
      READY_PASS: result_ready <= (results_moved - ready_base < ready_parameter);
      READY_PERIODIC: begin
        // Low from the first valid result for 27:12 cycles, then high one cycle in every 11:0 cycles
        if (!stall_started && result_valid === 1'b1) begin
          stall_started = 1'b1;
          ready_count = 0;
          $display("progress: cycle %0d result stall of %0d cycles, then ready every %0d cycles", cycle,
                   ready_parameter >> 12, ready_parameter & 'hfff);
        end
        if (stall_started) begin
          ready_count++;
        end
        result_ready <= stall_started && ready_count > (ready_parameter >> 12)
                        && (ready_count - (ready_parameter >> 12)) % (ready_parameter & 'hfff) == 0;
      end
      default: result_ready <= 1'b1;
    endcase
  end

  // Ring host: one flit per ring_clk cycle at most
  typedef struct {
    logic [27:0] expected;
    logic [27:0] mask;
    longint edge_index;
  } ring_expect_t;

  logic [95:0] ring_queue [$];
  ring_expect_t expect_queue [$];
  longint ring_edge = 0;
  bit ring_active = 1'b0;
  bit ring_reset_mode = 1'b1;
  int ring_flits = 0;
  logic [27:0] ring_history [512];

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    ring_history[int'(ring_edge % 512)] <= ring_out;
    if (!ring_reset_mode) begin
      if (expect_queue.size() > 0 && expect_queue[0].edge_index + RING_LATENCY == ring_edge) begin
        ring_expect_t item;
        item = expect_queue.pop_front();
        if ((ring_out & item.mask) !== (item.expected & item.mask)) begin
          $display("ERROR: ring flit expected %h (mask %h)", item.expected, item.mask);
          $display("ERROR: ring flit got      %h", ring_out);
          fail("ring flit differs");
        end
        ring_flits <= ring_flits + 1;
      end else if (ring_out !== '0) begin
        fail($sformatf("ring_out %h without a flit due", ring_out));
      end
      if (expect_queue.size() > 0 && expect_queue[0].edge_index + RING_LATENCY < ring_edge) begin
        fail("ring flit did not return");
      end
    end
  end

  task automatic send_flit(input logic [27:0] flit, input logic [27:0] expected, input logic [27:0] mask);
    ring_expect_t item;
    ring_in <= flit;
    item.expected = expected;
    item.mask = mask;
    item.edge_index = ring_edge;
    expect_queue.push_back(item);
  endtask

  function automatic logic [27:0] make_flit(input bit write, input int hop, input int address, input int data);
    return {1'b1, write, 1'b0, 3'(hop), 6'(address), 16'(data)};
  endfunction

  function automatic logic [27:0] taken(input logic [27:0] flit, input int data);
    return {1'b1, flit[26], 1'b1, 3'd0, flit[21:16], 16'(data)};
  endfunction

  task automatic ring_idle_cycle();
    @(negedge ring_clk);
    ring_in <= '0;
  endtask

  task automatic drain_ring();
    int waited = 0;
    while (expect_queue.size() > 0) begin
      ring_idle_cycle();
      waited++;
      if (waited > 100) begin
        fail("ring flits outstanding");
      end
    end
  endtask

  // Tagged reads of unmapped addresses run through a ring reset, so the bench sees when the ring
  // stops and restarts from its ports alone.
  function automatic logic [27:0] tagged_flit(input int tag);
    return make_flit(1'b0, tag % 5, 32 + tag % 32, 0);
  endfunction

  task automatic ring_reset_sequence(input int hold);
    localparam int LEAD = 10;
    localparam int TAIL = 40;
    longint first_edge;
    longint assert_edge;
    longint release_edge;
    longint zero_edge;
    longint latency;
    longint total;
    drain_ring();
    ring_reset_mode = 1'b1;
    total = longint'(LEAD) + longint'(hold) + longint'(TAIL);
    first_edge = -1;
    assert_edge = -1;
    release_edge = -1;
    for (int i = 0; i < int'(total); i++) begin
      @(negedge ring_clk);
      if (i == 0) begin
        first_edge = ring_edge;
      end
      if (i == LEAD) begin
        ring_rst_n <= 1'b0;
        assert_edge = ring_edge;
        $display("progress: ring reset asserted at ring cycle %0d", ring_edge);
      end
      if (i == LEAD + hold) begin
        ring_rst_n <= 1'b1;
        release_edge = ring_edge;
        $display("progress: ring reset released at ring cycle %0d", ring_edge);
      end
      ring_in <= tagged_flit(i);
    end
    @(negedge ring_clk);
    ring_in <= '0;
    repeat (RING_LATENCY + 2) @(negedge ring_clk);

    // Latency of the reset as seen at ring_out
    zero_edge = -1;
    for (longint e = assert_edge + 1; e < release_edge; e++) begin
      if (ring_history[int'(e % 512)] === '0) begin
        zero_edge = e;
        break;
      end
    end
    if (zero_edge < 0) begin
      fail("ring_out never went to zero during the ring reset");
    end
    latency = zero_edge - assert_edge - 1;
    $display("progress: ring reset reaches ring_out %0d ring cycles after the pin", latency);
    if (latency < 1 || latency > 8) begin
      fail($sformatf("ring reset latency %0d ring cycles", latency));
    end

    // Flits before, during and after the reset
    for (longint e = first_edge + RING_LATENCY; e < first_edge + total + RING_LATENCY; e++) begin
      longint sent;
      logic [27:0] seen;
      logic [27:0] due;
      sent = e - RING_LATENCY;
      seen = ring_history[int'(e % 512)];
      due = taken(tagged_flit(int'(sent - first_edge)), 0);
      if (e < zero_edge) begin
        if (seen !== due) begin
          fail($sformatf("ring flit before the reset: got %h, expected %h", seen, due));
        end
      end else if (e <= release_edge + latency + RING_LATENCY - 1) begin
        if (seen !== '0 && !(sent >= release_edge && seen === due)) begin
          fail($sformatf("ring_out %h during the ring reset (flit of ring cycle %0d)", seen, sent));
        end
      end else if (seen !== due) begin
        fail($sformatf("ring flit of ring cycle %0d after the reset: got %h, expected %h", sent, seen, due));
      end
    end
    $display("progress: flit of the first ring cycle after the reset (ring cycle %0d) returned",
             release_edge + latency);
    ring_reset_mode = 1'b0;
  endtask

  // Lost windows against LOST_COUNT and window_lost in every node
  task automatic check_lost_sequence(input bit clear);
    int count;
    logic lost;
    count = lost_seen > 65535 ? 65535 : lost_seen;
    lost = lost_seen > 0;
    $display("progress: %0d lost results seen, reading LOST_COUNT and STATUS", lost_seen);
    @(negedge ring_clk);
    send_flit(make_flit(1'b0, 0, 'h11, 0), taken(make_flit(1'b0, 0, 'h11, 0), count), '1);
    @(negedge ring_clk);
    send_flit(make_flit(1'b0, 0, 'h10, 0), taken(make_flit(1'b0, 0, 'h10, 0), int'(lost)), 28'hFFF_0001);
    for (int hop = 1; hop <= 4; hop++) begin
      @(negedge ring_clk);
      send_flit(make_flit(1'b0, hop, 'h10, 0), taken(make_flit(1'b0, hop, 'h10, 0), int'(lost)), '1);
    end
    if (clear) begin
      @(negedge ring_clk);
      send_flit(make_flit(1'b1, 0, 'h11, 'hFFFF), taken(make_flit(1'b1, 0, 'h11, 'hFFFF), 'hFFFF), '1);
      @(negedge ring_clk);
      send_flit(make_flit(1'b1, 0, 'h10, 1), taken(make_flit(1'b1, 0, 'h10, 1), 1), '1);
      for (int hop = 1; hop <= 4; hop++) begin
        @(negedge ring_clk);
        send_flit(make_flit(1'b1, hop, 'h10, 1), taken(make_flit(1'b1, hop, 'h10, 1), 1), '1);
      end
      repeat (40) ring_idle_cycle();
      lost_seen = 0;
      @(negedge ring_clk);
      send_flit(make_flit(1'b0, 0, 'h11, 0), taken(make_flit(1'b0, 0, 'h11, 0), 0), '1);
      @(negedge ring_clk);
      send_flit(make_flit(1'b0, 0, 'h10, 0), taken(make_flit(1'b0, 0, 'h10, 0), 0), 28'hFFF_0001);
      for (int hop = 1; hop <= 4; hop++) begin
        @(negedge ring_clk);
        send_flit(make_flit(1'b0, hop, 'h10, 0), taken(make_flit(1'b0, hop, 'h10, 0), 0), '1);
      end
    end
  endtask

  always begin
    @(negedge ring_clk);
    if (ring_queue.size() == 0) begin
      ring_in <= '0;
    end else begin
      logic [95:0] op;
      op = ring_queue.pop_front();
      ring_active = 1'b1;
      ring_in <= '0;
      case (op[95:88])
        OP_RING: send_flit(op[27:0], op[55:28], op[83:56]);
        OP_RING_WAIT: begin
          ring_in <= '0;
          repeat (int'(op[27:0]) - 1) ring_idle_cycle();
        end
        OP_RING_RESET: ring_reset_sequence(int'(op[27:0]));
        OP_CHECK_LOST: check_lost_sequence(op[0]);
        default: fail($sformatf("ring queue holds operation %h", op[95:88]));
      endcase
      ring_active = 1'b0;
    end
  end

  // Sensor
  bit filler = 1'b0;
  int frame_count = 0;
  int line_pairs = 0;

  task automatic idle_cycle();
    @(negedge clk);
    if (filler) begin
      sensor_valid <= 1'b1;
      sensor_data <= {4'b0000, 20'($urandom())};
    end else begin
      sensor_valid <= 1'b0;
      sensor_data <= '0;
    end
  endtask

  task automatic drive_row(input int index, input int length, input int rotation, input bit short_row,
                           input bit frame_start, input int quads);
    if (index >= row_count || length > store_quads) begin
      fail($sformatf("row %0d of %0d quads is not in the case", index, length));
    end
    for (int x = 0; x < quads; x++) begin
      @(negedge clk);
      sensor_valid <= 1'b1;
      sensor_data <= {frame_start && x == 0, x == length - 1, x == 0, short_row,
                      rows_mem[2 + index * store_quads + (x + rotation) % store_quads]};
    end
  endtask

  task automatic wait_ring_idle();
    int waited = 0;
    while (ring_queue.size() > 0 || expect_queue.size() > 0 || ring_active) begin
      idle_cycle();
      waited++;
      if (waited > RING_TIMEOUT * 10) begin
        fail("ring traffic did not finish");
      end
    end
  endtask

  task automatic wait_results(input int count);
    int waited = 0;
    while (result_index < count) begin
      idle_cycle();
      waited++;
      if (waited > RESULT_TIMEOUT) begin
        fail($sformatf("%0d of %0d results arrived", result_index, count));
      end
    end
  endtask

  task automatic core_reset_assert(input bit measure);
    if (measure && result_valid !== 1'b1) begin
      fail("no result is pending to time the core reset from the ports");
    end
    reset_low_cycle = -1;
    valid_low_cycle = -1;
    @(negedge clk);
    rst_n <= 1'b0;
    core_reset_active = 1'b1;
    if (filler) begin
      sensor_valid <= 1'b1;
      sensor_data <= {4'b0000, 20'($urandom())};
    end
    if (measure) begin
      int waited = 0;
      while (valid_low_cycle < 0) begin
        idle_cycle();
        waited++;
        if (waited > 32) begin
          fail("result_valid stayed high in a core reset");
        end
      end
      reset_latency = int'(valid_low_cycle - reset_low_cycle - 1);
      $display("progress: cycle %0d core reset reaches result_valid %0d cycles after the pin", cycle, reset_latency);
      if (reset_latency < 2 || reset_latency > 16) begin
        fail($sformatf("core reset latency of %0d cycles", reset_latency));
      end
    end
    lost_seen = 0;
    $display("progress: cycle %0d core reset asserted", cycle);
  endtask

  task automatic core_reset_release(input int skip_to, input int delay);
    int latency;
    latency = reset_latency < 0 ? 4 : reset_latency;
    if (result_index > skip_to) begin
      fail($sformatf("%0d results before the reset, %0d expected", result_index, skip_to));
    end
    @(negedge clk);
    rst_n <= 1'b1;
    if (filler) begin
      sensor_valid <= 1'b1;
      sensor_data <= {4'b0000, 20'($urandom())};
    end
    repeat (latency - 1) idle_cycle();
    core_reset_active = 1'b0;
    previous_valid = 1'b0;
    filler = 1'b0;
    result_index = skip_to;

    // Time the line pair figure from window rows after the reset only
    for (int i = 0; i < 128; i++) begin
      row_first_result[i] = -1;
    end
    $display("progress: cycle %0d core reset released, %0d cycles of synchronization", cycle, latency);
    repeat (delay) idle_cycle();
  endtask

  // Program
  initial begin
    int index;
    logic [95:0] op;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("mismatches=%d", mismatch_limit));
    $display("progress: case engine_%s, clk period %0.3f ns", test_name, period_ns);
    for (int i = 0; i < 128; i++) begin
      row_first_result[i] = -1;
    end
    rows_mem[0] = '0;
    program_mem[0] = '0;
    results_mem[0] = '1;
    $readmemh({"tests/cases/engine_", test_name, "/rows.hex"}, rows_mem);
    $readmemh({"tests/cases/engine_", test_name, "/program.hex"}, program_mem);
    $readmemh({"tests/cases/engine_", test_name, "/results.hex"}, results_mem);
    row_count = int'(rows_mem[0]);
    store_quads = int'(rows_mem[1]);
    program_count = int'(program_mem[0]);
    result_count = int'(results_mem[0]);
    if (row_count == 0 || program_count == 0 || result_count >= RESULT_WORDS || program_count >= PROGRAM_WORDS
        || 2 + row_count * store_quads > ROW_WORDS) begin
      fail("case files missing or too large");
    end
    $display("progress: %0d stored rows of %0d quads, %0d program steps, %0d results expected", row_count,
             store_quads, program_count, result_count);

    // Power-up: both resets together. Outputs are not judged before the resets have acted.
    repeat (120) idle_cycle();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (100) idle_cycle();
    previous_valid = 1'b0;
    core_reset_active = 1'b0;
    ring_reset_mode = 1'b0;
    ready_mode = READY_HIGH;

    for (index = 1; index <= program_count; index++) begin
      op = program_mem[index];
      case (op[95:88])
        OP_END: break;
        OP_ROW: begin
          if (op[41] && !op[40]) begin
            frame_count++;
            $display("progress: cycle %0d frame %0d starts, %0d quads per row", cycle, frame_count, op[71:56]);
          end
          if (op[41] && !op[40]) begin
            line_pairs = 0;
          end
          drive_row(int'(op[87:72]), int'(op[71:56]), int'(op[39:28]), op[40], op[41], int'(op[71:56]));
          if (op[40]) begin
            line_pairs++;
            if (line_pairs % 8 == 0) begin
              $display("progress: cycle %0d frame %0d, %0d line pairs sent", cycle, frame_count, line_pairs);
            end
          end
          repeat (int'(op[27:0])) idle_cycle();
        end
        OP_ROW_CUT: drive_row(int'(op[87:72]), int'(op[71:56]), int'(op[39:28]), 1'b0, 1'b0, int'(op[27:0]));
        OP_RING, OP_RING_WAIT, OP_RING_RESET: ring_queue.push_back(op);
        OP_CHECK_LOST: begin
          if (op[1] && lost_total > 0) begin
            fail($sformatf("%0d results lost, none expected", lost_total));
          end
          if (op[2] && lost_total == 0) begin
            fail("no result lost, at least one expected");
          end
          ring_queue.push_back(op);
        end
        OP_WAIT_RING: wait_ring_idle();
        OP_IDLE: repeat (int'(op[27:0])) idle_cycle();
        OP_READY: begin
          ready_parameter = int'(op[27:0]);
          ready_base = results_moved;
          stall_started = 1'b0;
          ready_mode = int'(op[55:28]);
        end
        OP_CORE_RESET_ASSERT: core_reset_assert(op[0]);
        OP_CORE_RESET_RELEASE: core_reset_release(int'(op[27:0]), int'(op[55:28]));
        OP_WAIT_RESULTS: wait_results(int'(op[27:0]));
        OP_FIGURE: begin
          if (row_first_result[0] < 0 || row_first_result[1] < 0) begin
            fail("no first result of window rows 0 and 1 for the line pair figure");
          end
          figure_value = int'((row_first_result[1] - row_first_result[0]) / longint'(op[27:0]));
          $display("FIGURE line_pair_cycles %0d", figure_value);
          if (figure_value > LINE_PAIR_GOAL) begin
            fail($sformatf("line pair period %0d cycles exceeds %0d", figure_value, LINE_PAIR_GOAL));
          end
        end
        OP_FILLER: filler = op[0];
        // Accept lost results below the result index in f3, or anywhere when it is zero
        OP_ALLOW_LOST: begin
          allow_lost = op[0];
          lost_limit = int'(op[55:28]);
        end
        default: fail($sformatf("program step %0d has operation %h", index, op[95:88]));
      endcase
    end

    // Drain and look for extra results
    ready_mode = READY_HIGH;
    wait_results(result_count);
    wait_ring_idle();
    repeat (2000) idle_cycle();
    wait_ring_idle();
    if (mismatches > 0) begin
      fail($sformatf("%0d results differ", mismatches));
    end
    if (result_index != result_count) begin
      fail($sformatf("%0d results received, %0d expected", result_index, result_count));
    end
    $display("progress: cycle %0d, %0d results checked (%0d lost), %0d ring flits checked", cycle, result_index,
             lost_total, ring_flits);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(3.0e6);
    fail("watchdog");
  end

endmodule
