// Correlator partition testbench

`timescale 1ns/1ps

module pdaf_corr_tb;
  import pdaf_pkg::*;

  localparam int HALF = SHIFTS / 2;
  localparam int QUAD_MAX = 1 << 17;
  localparam int LINE_MAX = 1024;
  localparam int EVENT_MAX = 1024;
  localparam int RING_MAX = 256;
  localparam int BEAT_MAX = 1 << 14;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 10;
  localparam int ERROR_LIMIT = 10;

  localparam int READY = 1;
  localparam int CFG_LOAD = 2;
  localparam int CORE_RESET = 3;
  localparam int BLANK = 5;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURST = 3;

  localparam int RING_FLIT = 0;
  localparam int RING_RESET = 1;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [60:0] chain_in = '0;
  wire [60:0] chain_out;
  logic [271:0] bus_in = '0;
  wire [271:0] bus_out;
  wire cost_valid;
  logic cost_ready = 1'b0;
  wire [63:0] cost_data;
  logic cfg_load = 1'b0;
  logic [27:0] ring_in = '0;
  wire [27:0] ring_out;
  logic scan_en = 1'b0;
  logic [CORR_SCAN_CHAINS-1:0] scan_in = '0;
  wire [CORR_SCAN_CHAINS-1:0] scan_out;

  pdaf_corr dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .chain_in(chain_in),
    .chain_out(chain_out),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_data(cost_data),
    .cfg_load(cfg_load),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Keep the ring clock off the core clock edges so that neither samples the other's changes.
  initial begin
    #2.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Case tables
  string test_name;
  string case_dir;
  logic [63:0] header [0:15];
  logic [51:0] quads [0:QUAD_MAX-1];
  logic [95:0] lines [0:LINE_MAX-1];
  logic [127:0] events [0:EVENT_MAX-1];
  logic [127:0] ring_ops [0:RING_MAX-1];
  logic [63:0] beats [0:BEAT_MAX-1];
  logic [60:0] stream [];

  int line_count;
  int event_count;
  int ring_count;
  int beat_count;
  int end_cycle;
  int quad_count;

  int errors = 0;
  int cycle = 0;
  bit loaded = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  bit aborted = 1'b0;

  task automatic abort(input string message);
    $display("BENCH FAIL %s", message);
    aborted = 1'b1;
    $finish;
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string names [6];
    names = '{"case.hex", "quads.hex", "lines.hex", "events.hex", "ring.hex", "beats.hex"};
    foreach (names[i]) begin
      if (!file_exists({case_dir, "/", names[i]})) begin
        abort($sformatf("missing %s/%s", case_dir, names[i]));
        return;
      end
    end
    for (int i = 0; i < 16; i++) begin
      header[i] = '0;
    end
    $readmemh({case_dir, "/case.hex"}, header);
    $readmemh({case_dir, "/quads.hex"}, quads);
    $readmemh({case_dir, "/lines.hex"}, lines);
    $readmemh({case_dir, "/events.hex"}, events);
    $readmemh({case_dir, "/ring.hex"}, ring_ops);
    $readmemh({case_dir, "/beats.hex"}, beats);

    line_count = int'(header[2]);
    event_count = int'(header[3]);
    ring_count = int'(header[4]);
    beat_count = int'(header[5]);
    end_cycle = int'(header[6]);
    quad_count = int'(header[7]);
    if (header[0] != 64'(SHIFTS)) begin
      abort($sformatf("%s was generated for SHIFTS %0d, the package has %0d", case_dir, header[0], SHIFTS));
      return;
    end
    if (line_count > LINE_MAX || event_count > EVENT_MAX || ring_count > RING_MAX || beat_count > BEAT_MAX
        || quad_count > QUAD_MAX || end_cycle < 1000) begin
      abort($sformatf("%s does not fit the testbench tables", case_dir));
    end
  endtask

  // Build the chain stream at partition k's input
  task automatic build_stream();
    int lead;
    logic [63:0] checksum;
    lead = (int'(header[1]) - 1) * HALF;
    stream = new[end_cycle + 1];
    foreach (stream[i]) begin
      stream[i] = '0;
    end

    for (int index = 0; index < line_count; index++) begin
      int start;
      int offset;
      int width;
      logic [2:0] markers;
      start = int'(lines[index][31:0]);
      offset = int'(lines[index][55:32]);
      width = int'(lines[index][71:56]);
      markers = lines[index][74:72];
      for (int x = 0; x < width; x++) begin
        logic [51:0] quad;
        logic first;
        logic last;
        quad = quads[offset + x];
        first = (x == 0);
        last = (x == width - 1);
        if (start + x > end_cycle || start - lead + x < 0 || start - lead + x > end_cycle) begin
          abort($sformatf("line %0d lies outside the case", index));
          return;
        end
        stream[start + x][31:0] = {quad[25:24], quad[23:10], quad[9:0], markers[2], markers[1], markers[0],
                                   last, first, 1'b1};
        stream[start - lead + x][60:32] = {quad[51:50], quad[49:36], quad[35:26], last, first, 1'b1};
      end
    end

    for (int index = 0; index < event_count; index++) begin
      if (int'(events[index][39:32]) == BLANK) begin
        int from;
        from = int'(events[index][31:0]);
        for (int c = from; c < from + int'(events[index][71:40]) && c <= end_cycle; c++) begin
          stream[c] = '0;
        end
      end
    end

    checksum = '0;
    foreach (stream[i]) begin
      checksum += 64'(stream[i]) * 64'(i + 1);
    end
    if (checksum != header[8]) begin
      abort($sformatf("chain stream checksum %h, the case has %h", checksum, header[8]));
    end
  endtask

  // Core side state
  int reset_at = 0;
  int release_at = CORE_RESET_CYCLES;
  int ready_mode = READY_LOW;
  int ready_base = 0;
  int ready_period = 1;
  int beat_index = 0;
  int event_index = 0;
  logic [271:0] bus_before = '0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data = '0;

  // Words before the end of the last core reset never come out, including one driven in its first cycle
  function automatic logic [60:0] driven(input int at);
    if (at < 0 || at < release_at || at > end_cycle) begin
      return '0;
    end
    return stream[at];
  endfunction

  // Name the input delay that would explain a chain_out group
  function automatic string group_delay(input logic [60:0] word, input bit right);
    logic [60:0] past;
    if (right ? !word[32] : !word[0]) begin
      return "carries no quad";
    end
    for (int delay = 0; delay <= HALF + 4; delay++) begin
      past = driven(cycle - delay);
      if (right ? (past[60:32] == word[60:32] && past[32]) : (past[31:0] == word[31:0] && past[0])) begin
        return $sformatf("matches chain_in of %0d cycles before", delay);
      end
    end
    return "matches no recent chain_in";
  endfunction

  task automatic check_outputs();
    logic [60:0] right_word;
    logic [60:0] left_word;
    logic [60:0] expected;
    bit settling;

    // bus station
    if (cycle >= 1 && bus_out !== bus_before) begin
      fail($sformatf("bus_out %h, expected %h", bus_out, bus_before));
    end

    // chain: right group two cycles, left group HALF more
    // The partition registers rst_n at its edge, so the reset may act one cycle after the port. Outputs are
    // not compared in the first three cycles of a reset, and from then on the words before it are flushed.
    settling = (cycle >= reset_at && cycle <= reset_at + 2);
    right_word = driven(cycle - 2);
    left_word = driven(cycle - 2 - HALF);
    expected = {right_word[60:32], left_word[31:0]};
    if (!settling && chain_out !== expected) begin
      fail($sformatf("chain_out %h, expected %h (right group %s, left group %s)", chain_out, expected,
                     group_delay(chain_out, 1'b1), group_delay(chain_out, 1'b0)));
    end

    // cost port in reset
    if (cycle >= reset_at + 2 && cycle <= release_at && cost_valid !== 1'b0) begin
      fail("cost_valid high during the core reset");
    end

    // valid and data hold until the beat moves
    if (previous_valid && !previous_ready && !(cycle >= reset_at && cycle <= release_at + 1)) begin
      if (cost_valid !== 1'b1) begin
        fail("cost_valid fell before the beat moved");
      end else if (cost_data !== previous_data) begin
        fail($sformatf("cost_data changed from %h to %h before the beat moved", previous_data, cost_data));
      end
    end
  endtask

  task automatic check_beat(input logic ready);
    int curve;
    int beat;
    if (cost_valid !== 1'b1 || ready !== 1'b1) begin
      return;
    end
    curve = beat_index / 17;
    beat = beat_index % 17;
    if (beat_index >= beat_count) begin
      fail($sformatf("extra cost beat %h", cost_data));
    end else if (cost_data !== beats[beat_index]) begin
      fail($sformatf("curve %0d beat %0d is %h, expected %h (header of that curve %h)", curve, beat, cost_data,
                     beats[beat_index], beats[curve * 17]));
    end
    beat_index++;
    if (beat_index % (17 * 32) == 0 || beat_index == beat_count) begin
      $display("cycle %0d: %0d of %0d curves received", cycle, beat_index / 17, beat_count / 17);
    end
  endtask

  task automatic run_events(output bit load_now);
    load_now = 1'b0;
    while (event_index < event_count && int'(events[event_index][31:0]) <= cycle) begin
      int kind;
      int argument;
      int argument2;
      kind = int'(events[event_index][39:32]);
      argument = int'(events[event_index][71:40]);
      argument2 = int'(events[event_index][95:72]);
      if (int'(events[event_index][31:0]) != cycle) begin
        fail($sformatf("event %0d is out of order", event_index));
      end
      case (kind)
        READY: begin
          ready_mode = argument;
          ready_base = cycle;
          ready_period = argument2 > 0 ? argument2 : 1;
        end
        CFG_LOAD: begin
          load_now = 1'b1;
          $display("cycle %0d: cfg_load", cycle);
        end
        CORE_RESET: begin
          if (beat_index != argument2) begin
            fail($sformatf("%0d beats received before the core reset, expected %0d", beat_index, argument2));
            beat_index = argument2;
          end
          reset_at = cycle;
          release_at = cycle + argument;
          $display("cycle %0d: core reset for %0d cycles", cycle, argument);
        end
        BLANK: ;
        default: fail($sformatf("unknown event kind %0d", kind));
      endcase
      event_index++;
    end
  endtask

  // Core side
  initial begin
    logic ready;
    logic [287:0] bus_next;
    bit load_now;

    if (!$value$plusargs("test=%s", test_name)) begin
      abort("no +test=NAME given");
    end
    case_dir = {"tests/cases/corr_", test_name};
    if (!aborted) begin
      load_case();
    end
    if (!aborted) begin
      build_stream();
    end
    if (aborted) begin
      wait (1'b0);
    end
    $display("%s: partition %0d, SHIFTS %0d, %0d lines, %0d curves, %0d ring operations, %0d cycles", case_dir,
             header[1], SHIFTS, line_count, beat_count / 17, ring_count, end_cycle);
    loaded = 1'b1;

    for (cycle = 0; cycle <= end_cycle; cycle++) begin
      @(negedge clk);
      run_events(load_now);
      if (cycle % 25000 == 0 && cycle > 0) begin
        $display("cycle %0d of %0d: %0d curves received", cycle, end_cycle, beat_index / 17);
      end

      // choose cost_ready for this cycle
      case (ready_mode)
        READY_HIGH: ready = 1'b1;
        READY_RANDOM: ready = 1'(($urandom >> 7) & 1);
        READY_BURST: ready = (cycle - ready_base) % ready_period < COST_BEATS;
        default: ready = 1'b0;
      endcase

      check_outputs();
      if (!(cycle >= reset_at && cycle <= release_at + 1)) begin
        check_beat(ready);
      end

      // drive this cycle's inputs
      for (int i = 0; i < 9; i++) begin
        bus_next[32 * i +: 32] = $urandom;
      end
      if (cycle > reset_at && cycle <= release_at && stream[cycle] != '0) begin
        fail("the case drives the chain during a core reset");
      end
      rst_n = !(cycle >= reset_at && cycle < release_at);
      chain_in = stream[cycle];
      cfg_load = load_now;
      cost_ready = ready;
      bus_in = bus_next[271:0];

      bus_before = bus_in;
      previous_valid = cost_valid;
      previous_ready = ready;
      previous_data = cost_data;
    end

    if (beat_index != beat_count) begin
      fail($sformatf("%0d of %0d cost beats received", beat_index, beat_count));
    end
    if (cost_valid !== 1'b0) begin
      fail("cost_valid still high at the end");
    end
    if (ring_index != ring_count) begin
      fail($sformatf("%0d of %0d ring operations done", ring_index, ring_count));
    end
    $display("%s: %0d curves, %0d ring operations checked, %0d errors", case_dir, beat_index / 17, ring_index,
             errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Ring side
  int ring_cycle = 0;
  int ring_index = 0;
  int ring_low = RING_RESET_CYCLES;
  int ring_middle = -1;
  bit ring_hold = 1'b0;
  logic [27:0] ring_ignored = '0;
  logic [27:0] ring_expected = '0;

  always @(negedge ring_clk) begin
    if (ring_cycle >= 2 && ring_out !== ring_expected) begin
      fail($sformatf("ring_out %h, expected %h (ring operation %0d)", ring_out, ring_expected, ring_index - 1));
    end
    ring_expected = '0;
    ring_in = '0;

    if (ring_low > 0) begin
      ring_rst_n = 1'b0;
      if (ring_low == ring_middle) begin
        ring_in = ring_ignored;
      end
      ring_low--;
      ring_hold = 1'b1;
    end else if (ring_hold) begin
      ring_rst_n = 1'b1;
      ring_hold = 1'b0;
    end else if (loaded && ring_index < ring_count && cycle >= int'(ring_ops[ring_index][31:0])) begin
      case (int'(ring_ops[ring_index][39:32]))
        RING_FLIT: begin
          ring_in = ring_ops[ring_index][67:40];
          ring_expected = ring_ops[ring_index][99:72];
        end
        RING_RESET: begin
          ring_rst_n = 1'b0;
          ring_low = int'(ring_ops[ring_index][71:40]) - 1;
          ring_middle = ring_low / 2;
          ring_ignored = ring_ops[ring_index][99:72];
          ring_hold = 1'b1;
          $display("cycle %0d: ring reset for %0d ring cycles", cycle, ring_low + 1);
        end
        default: fail("unknown ring operation");
      endcase
      ring_index++;
    end
    ring_cycle++;
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((real'(end_cycle) + 5000.0) * period_ns * 2.0);
    $display("BENCH FAIL watchdog at cycle %0d of %0d", cycle, end_cycle);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog before the case was loaded");
    $finish;
  end

endmodule
