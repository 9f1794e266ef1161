// PDAF engine reset and handshake bench

`timescale 1ns/1ps

module pdaf_engine_handshake_tb;

  // Top node registers
  localparam int ADDR_COMMIT = 'h00;
  localparam int ADDR_LINE_WINDOWS = 'h01;
  localparam int ADDR_SAT_LEVEL = 'h03;
  localparam int ADDR_STATUS = 'h10;

  localparam logic [15:0] STREAM_ERROR = 16'h0002;
  localparam logic [15:0] CORE_RESET = 16'h0008;

  localparam int FULL_WINDOWS = 64;
  localparam int NARROW_WINDOWS = 4;
  localparam int RING_TIMEOUT = 40;
  localparam int STATUS_SETTLE = 12;
  localparam int REQUEST_CROSSING = 10;
  localparam real RING_HALF_NS = 5.0;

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
  logic result_ready = 1'b1;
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

  string test_name = "";
  real period_ns = 1.0;

  // Clocks: ring_clk is asynchronous, with an odd phase against clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Misses and bench failures
  string label = "power-up";
  string subcase_tag = "";
  int misses = 0;
  int subcases = 0;
  int missed_subcases = 0;
  bit subcase_missed = 1'b0;
  string missed_list = "";
  bit failed = 1'b0;

  function automatic void miss(input string message);
    $display("ERROR: case %s, %s: %s", test_name, label, message);
    misses++;
    subcase_missed = 1'b1;
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR: case %s at cycle %0d: %s", test_name, cycle, message);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic start_subcase(input string name, input string tag);
    label = name;
    subcase_tag = tag;
    subcase_missed = 1'b0;
    subcases++;
    $display("progress: cycle %0d %s", cycle, label);
  endtask

  task automatic end_subcase(input string summary);
    if (subcase_missed) begin
      missed_subcases++;
      missed_list = missed_list == "" ? subcase_tag : {missed_list, " ", subcase_tag};
      $display("progress: cycle %0d %s: missed, %s", cycle, label, summary);
    end else begin
      $display("progress: cycle %0d %s: as specified, %s", cycle, label, summary);
    end
  endtask

  // Ring host: one flit per ring_clk cycle, replies matched in order
  typedef struct {
    int id;
    logic [27:0] flit;
    bit poll;
    realtime taken_ns;
  } ring_item_t;

  ring_item_t send_queue [$];
  ring_item_t flight [$];
  logic [27:0] reply_flit [int];
  int next_id = 0;
  int driven_id = -1;
  event flit_driven;
  bit ring_watch = 1'b0;
  bit poll_commit = 1'b0;
  realtime poll_taken [$];
  logic [15:0] poll_data [$];

  function automatic logic [27:0] make_flit(input bit write, input int hop, input int address, input int data);
    return {1'b1, write, 1'b0, 3'(hop), 6'(address), 16'(data)};
  endfunction

  function automatic logic [27:0] taken(input logic [27:0] flit, input int data);
    return {1'b1, flit[26], 1'b1, 3'd0, flit[21:16], 16'(data)};
  endfunction

  function automatic string register_name(input int hop, input int address);
    if (hop == 0) begin
      case (address)
        ADDR_COMMIT: return "COMMIT";
        ADDR_LINE_WINDOWS: return "LINE_WINDOWS";
        ADDR_SAT_LEVEL: return "SAT_LEVEL";
        ADDR_STATUS: return "STATUS";
        default: return $sformatf("top register %02h", address);
      endcase
    end
    return $sformatf("u_corr%0d register %02h", hop - 1, address);
  endfunction

  always @(negedge ring_clk) begin
    ring_item_t item;
    bit have;

    // Collect the returning flit
    if (ring_watch && ring_out[27] === 1'b1) begin
      if (flight.size() == 0) begin
        miss($sformatf("ring_out %h with no flit due", ring_out));
      end else begin
        item = flight.pop_front();
        if ($realtime - item.taken_ns > 5.0 * 2.0 * RING_HALF_NS) begin
          miss($sformatf("flit %h came back late as %h", item.flit, ring_out));
        end
        if (item.poll) begin
          if (ring_out !== taken(item.flit, int'(ring_out[15:0])) || ring_out[15:1] !== '0) begin
            miss($sformatf("COMMIT read came back as %h", ring_out));
          end
          poll_taken.push_back(item.taken_ns);
          poll_data.push_back(ring_out[15:0]);
        end else begin
          reply_flit[item.id] = ring_out;
        end
      end
    end

    // Drive the next flit, or a COMMIT poll
    have = 1'b0;
    if (ring_watch && ring_rst_n === 1'b1) begin
      if (send_queue.size() > 0) begin
        item = send_queue.pop_front();
        have = 1'b1;
      end else if (poll_commit) begin
        item.id = -1;
        item.flit = make_flit(1'b0, 0, ADDR_COMMIT, 0);
        item.poll = 1'b1;
        have = 1'b1;
      end
    end
    if (have) begin
      item.taken_ns = $realtime + RING_HALF_NS;
      flight.push_back(item);
      ring_in <= item.flit;
      driven_id = item.id;
      ->flit_driven;
    end else begin
      ring_in <= '0;
    end
  end

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Queue a flit and return at the ring_clk edge on which the top node takes it
  task automatic ring_launch(input logic [27:0] flit, output int id);
    ring_item_t item;
    id = next_id;
    next_id++;
    item.id = id;
    item.flit = flit;
    item.poll = 1'b0;
    item.taken_ns = 0.0;
    send_queue.push_back(item);
    do begin
      @(flit_driven);
    end while (driven_id != id);
    @(posedge ring_clk);
  endtask

  task automatic ring_collect(input int id, output logic [27:0] reply);
    int waited = 0;
    while (!reply_flit.exists(id)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("ring flit %0d did not return", id));
      end
    end
    reply = reply_flit[id];
    reply_flit.delete(id);
  endtask

  task automatic ring_read(input int hop, input int address, output logic [15:0] data);
    logic [27:0] flit;
    logic [27:0] reply;
    int id;
    flit = make_flit(1'b0, hop, address, 0);
    ring_launch(flit, id);
    ring_collect(id, reply);
    if (reply !== taken(flit, int'(reply[15:0]))) begin
      miss($sformatf("read of %s came back as %h", register_name(hop, address), reply));
    end
    data = reply[15:0];
  endtask

  task automatic ring_write(input int hop, input int address, input int data);
    logic [27:0] flit;
    logic [27:0] reply;
    int id;
    flit = make_flit(1'b1, hop, address, data);
    ring_launch(flit, id);
    ring_collect(id, reply);
    if (reply !== taken(flit, data)) begin
      miss($sformatf("write of %0h to %s turned away, came back as %h", data, register_name(hop, address), reply));
    end
  endtask

  // Stop watching the ring across a ring reset, which loses the flits inside
  task automatic ring_unwatch();
    ring_watch = 1'b0;
    send_queue.delete();
  endtask

  task automatic ring_rewatch();
    flight.delete();
    reply_flit.delete();
    ring_watch = 1'b1;
  endtask

  task automatic ring_drain();
    int waited = 0;
    while (send_queue.size() > 0 || flight.size() > 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail("ring flits outstanding");
      end
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_cycles(STATUS_SETTLE);
    ring_read(0, ADDR_STATUS, status);
  endtask

  task automatic commit();
    ring_write(0, ADDR_COMMIT, 1);
    ring_cycles(REQUEST_CROSSING);
  endtask

  // Sensor rows: a long row with the frame flag, then its short row
  task automatic send_row(input int windows, input bit short_row, input bit frame_start);
    int quads;
    quads = 64 * windows;
    for (int x = 0; x < quads; x++) begin
      @(negedge clk);
      sensor_valid <= 1'b1;
      sensor_data <= {frame_start && x == 0, x == quads - 1, x == 0, short_row, 10'(3 * x + 200), 10'(5 * x + 300)};
    end
    @(negedge clk);
    sensor_valid <= 1'b0;
    sensor_data <= '0;
  endtask

  task automatic send_frame(input int windows);
    send_row(windows, 1'b0, 1'b1);
    clk_cycles(8);
    send_row(windows, 1'b1, 1'b0);
    clk_cycles(8);
  endtask

  // Both resets together, released together, then STATUS cleared
  task automatic reset_both();
    logic [15:0] status;
    ring_drain();
    @(negedge ring_clk);
    ring_unwatch();
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    ring_cycles(10);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    ring_cycles(6);
    ring_rewatch();
    ring_write(0, ADDR_STATUS, 'hF);
    read_status(status);
    if (status !== '0) begin
      miss($sformatf("setup: STATUS reads %h after its clear", status));
    end
  endtask

  // Working LINE_WINDOWS of 4, loaded and checked by a frame of 4-window rows
  task automatic load_narrow();
    logic [15:0] status;
    logic [15:0] pending;
    ring_write(0, ADDR_LINE_WINDOWS, NARROW_WINDOWS);
    commit();
    send_frame(NARROW_WINDOWS);
    read_status(status);
    ring_read(0, ADDR_COMMIT, pending);
    if (status !== '0 || pending !== '0) begin
      miss($sformatf("setup: STATUS %h and COMMIT %h after loading LINE_WINDOWS 4", status, pending));
    end
  endtask

  // Case 1: a ring reset as the core takes a pending commit
  task automatic ring_reset_commit(input int offset);
    logic [15:0] status;
    logic [15:0] pending;
    logic [15:0] status_after;
    logic [15:0] pending_after;
    start_subcase($sformatf("frame start %0d cycles after ring_rst_n fell", offset), $sformatf("%0d", offset));
    reset_both();
    load_narrow();

    // Stage and commit a second configuration
    ring_write(0, ADDR_SAT_LEVEL, 700);
    ring_write(0, ADDR_LINE_WINDOWS, NARROW_WINDOWS);
    commit();

    // Hold the ring reset 10 ring cycles while a frame of 4-window rows starts
    ring_drain();
    @(negedge ring_clk);
    ring_unwatch();
    ring_rst_n <= 1'b0;
    fork
      begin
        ring_cycles(10);
        ring_rst_n <= 1'b1;
      end
      begin
        clk_cycles(offset);
        send_frame(NARROW_WINDOWS);
      end
    join
    ring_cycles(6);
    ring_rewatch();
    read_status(status);
    ring_read(0, ADDR_COMMIT, pending);
    if ((status & STREAM_ERROR) != '0) begin
      miss($sformatf("STATUS %h: stream_error from the 4-window rows of the frame that met the ring reset", status));
    end
    if (pending !== '0) begin
      miss("COMMIT reads 1 after the ring reset");
    end

    // Commit LINE_WINDOWS 8 and run a frame of 8-window rows on it
    ring_write(0, ADDR_LINE_WINDOWS, 8);
    commit();
    send_frame(8);
    read_status(status_after);
    ring_read(0, ADDR_COMMIT, pending_after);
    if (pending_after !== '0) begin
      miss("the commit written after the ring reset is still pending after the next frame start");
    end
    if ((status_after & STREAM_ERROR) != '0 && (status & STREAM_ERROR) == '0) begin
      miss($sformatf("STATUS %h: stream_error from 8-window rows after the commit of LINE_WINDOWS 8", status_after));
    end
    end_subcase($sformatf("STATUS %h after the ring reset, %h after the next commit (COMMIT %0h)", status,
                          status_after, pending_after));
  endtask

  // Case 2A: both resets with a commit pending, rst_n released first
  task automatic both_resets_commit(input int offset);
    logic [15:0] status;
    logic [15:0] pending;
    start_subcase($sformatf("frame start %0d cycles after rst_n rose", offset), $sformatf("%0d", offset));
    reset_both();
    ring_write(0, ADDR_LINE_WINDOWS, NARROW_WINDOWS);
    commit();
    ring_read(0, ADDR_COMMIT, pending);
    if (pending !== 16'h1) begin
      miss("setup: COMMIT reads 0 before any frame start");
    end

    // Release rst_n after 12 cycles and ring_rst_n after 8 ring cycles
    ring_drain();
    @(negedge ring_clk);
    ring_unwatch();
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    fork
      begin
        ring_cycles(8);
        ring_rst_n <= 1'b1;
      end
      begin
        clk_cycles(12);
        rst_n <= 1'b1;
        clk_cycles(offset);
        send_frame(FULL_WINDOWS);
      end
    join
    ring_cycles(6);
    ring_rewatch();
    read_status(status);
    ring_read(0, ADDR_COMMIT, pending);
    if (status !== CORE_RESET) begin
      miss($sformatf("STATUS reads %h after a frame of full-width rows, expected %h", status, CORE_RESET));
    end
    if (pending !== '0) begin
      miss("COMMIT reads 1 after the ring reset");
    end
    end_subcase($sformatf("STATUS %h, COMMIT %0h", status, pending));
  endtask

  // Case 3: a STATUS clear taken shortly before a core reset, alone or with the ring reset
  task automatic status_clear(input bit with_ring, input int offset);
    logic [15:0] status;
    logic [15:0] status_later;
    logic [27:0] reply;
    int id;
    int clear;
    string resets;
    string tag;
    clear = with_ring ? 'hF : 'hE;
    if (with_ring) begin
      resets = "both resets";
      tag = "both";
    end else begin
      resets = "a core reset";
      tag = "core";
    end
    start_subcase($sformatf("STATUS write of %0h taken %0d cycles before %s", clear, offset, resets),
                  $sformatf("%s %0d", tag, offset));
    reset_both();

    // Take the clear, then pull the reset pins
    ring_launch(make_flit(1'b1, 0, ADDR_STATUS, clear), id);
    repeat (offset) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    if (with_ring) begin
      ring_unwatch();
      ring_rst_n <= 1'b0;
      fork
        begin
          ring_cycles(8);
          ring_rst_n <= 1'b1;
        end
        begin
          clk_cycles(8);
          rst_n <= 1'b1;
        end
      join
      ring_cycles(6);
      ring_rewatch();
    end else begin
      clk_cycles(27);
      rst_n <= 1'b1;
      ring_collect(id, reply);
      if (reply !== taken(make_flit(1'b1, 0, ADDR_STATUS, clear), clear)) begin
        miss($sformatf("STATUS write came back as %h", reply));
      end
    end

    // Read STATUS twice, 20 ring cycles apart
    ring_cycles(8);
    read_status(status);
    ring_cycles(8);
    read_status(status_later);
    if (status !== CORE_RESET || status_later !== CORE_RESET) begin
      miss($sformatf("STATUS reads %h, then %h after the reset, expected %h", status, status_later, CORE_RESET));
    end
    end_subcase($sformatf("STATUS %h, then %h", status, status_later));
  endtask

  // Case 4: a commit pending as a core reset starts
  task automatic status_clear_queued(input int offset);
    logic [15:0] status;
    logic [15:0] status_later;
    logic [27:0] first_reply;
    logic [27:0] second_reply;
    int first_id;
    int second_id;
    start_subcase($sformatf("two STATUS writes of e, the second queued, taken %0d cycles before a short core reset",
                            offset), $sformatf("queued %0d", offset));
    reset_both();

    // Queue the second clear behind the first, then pulse the reset pin
    ring_launch(make_flit(1'b1, 0, ADDR_STATUS, 'hE), first_id);
    ring_launch(make_flit(1'b1, 0, ADDR_STATUS, 'hE), second_id);
    repeat (offset) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    clk_cycles(8);
    rst_n <= 1'b1;
    ring_collect(first_id, first_reply);
    ring_collect(second_id, second_reply);
    if (first_reply !== taken(make_flit(1'b1, 0, ADDR_STATUS, 'hE), 'hE) ||
        second_reply !== taken(make_flit(1'b1, 0, ADDR_STATUS, 'hE), 'hE)) begin
      miss($sformatf("STATUS writes came back as %h and %h", first_reply, second_reply));
    end

    // Read STATUS twice, 20 ring cycles apart
    ring_cycles(8);
    read_status(status);
    ring_cycles(8);
    read_status(status_later);
    if (status !== CORE_RESET || status_later !== CORE_RESET) begin
      miss($sformatf("STATUS reads %h, then %h after the reset, expected %h", status, status_later, CORE_RESET));
    end
    end_subcase($sformatf("STATUS %h, then %h", status, status_later));
  endtask

  task automatic core_reset_commit(input int offset);
    realtime fall_ns;
    realtime frame_ns;
    logic [15:0] status;
    bit pending_at_fall;
    bit seen_first;
    bit reported;
    int windows;
    string outcome;
    start_subcase($sformatf("rst_n falls %0d cycles after the frame start", offset), $sformatf("%0d", offset));
    reset_both();
    ring_write(0, ADDR_SAT_LEVEL, 700);
    ring_write(0, ADDR_LINE_WINDOWS, NARROW_WINDOWS);
    commit();

    // Poll COMMIT while a frame starts and the core reset falls inside its first row
    poll_taken.delete();
    poll_data.delete();
    poll_commit = 1'b1;
    ring_cycles(2);
    @(negedge clk);
    fall_ns = 0.0;
    fork
      send_row(NARROW_WINDOWS, 1'b0, 1'b1);
      begin
        clk_cycles(offset);
        rst_n <= 1'b0;
        fall_ns = $realtime;
        clk_cycles(80);
        rst_n <= 1'b1;
      end
    join
    ring_cycles(30);

    // Pending at the fall: the first poll that the top node took after it
    pending_at_fall = 1'b0;
    seen_first = 1'b0;
    reported = 1'b0;
    foreach (poll_taken[i]) begin
      if (poll_taken[i] >= fall_ns) begin
        if (!seen_first) begin
          seen_first = 1'b1;
          pending_at_fall = poll_data[i][0];
        end else if (pending_at_fall && !poll_data[i][0] && !reported) begin
          reported = 1'b1;
          miss($sformatf("COMMIT reads 0 at %0.1f ns after rst_n fell, with no frame start since",
                         poll_taken[i] - fall_ns));
        end
      end
    end
    if (!seen_first) begin
      fail("no COMMIT poll after rst_n fell");
    end

    // Run the next frame on the commit if it stayed pending, else on the defaults
    if (pending_at_fall) begin
      windows = NARROW_WINDOWS;
      outcome = "pending";
    end else begin
      windows = FULL_WINDOWS;
      outcome = "done";
    end
    frame_ns = $realtime;
    send_frame(windows);
    ring_cycles(STATUS_SETTLE);
    poll_commit = 1'b0;
    ring_drain();
    if (poll_data.size() == 0 || poll_data[$] !== '0) begin
      miss("COMMIT still reads 1 after the frame start that followed the reset");
    end
    foreach (poll_taken[i]) begin
      if (poll_taken[i] >= fall_ns && poll_taken[i] < frame_ns && pending_at_fall && !poll_data[i][0]
          && !reported) begin
        reported = 1'b1;
        miss("COMMIT reads 0 before the frame start that followed the reset");
      end
    end
    ring_read(0, ADDR_STATUS, status);
    if ((status & STREAM_ERROR) != '0) begin
      miss($sformatf("STATUS %h: stream_error from %0d-window rows after the reset (commit %s when rst_n fell)",
                     status, windows, outcome));
    end
    end_subcase($sformatf("commit %s when rst_n fell, STATUS %h after %0d-window rows", outcome, status, windows));
  endtask

  // Case 2B: power-up with both resets low, rst_n first, no commit
  task automatic power_up();
    int release_cycles;
    int offset;
    logic [15:0] status;
    logic [15:0] pending;
    logic [15:0] line_windows;
    release_cycles = 8 + int'($urandom_range(32));
    offset = 6 + int'($urandom_range(27));

    // Show the random flop values that the run's seed gave, before any clock edge
    #0.2;
    $display("progress: outputs before the first clock edge: bus_out %h ring_out %h result_data %h", bus_out[63:0],
             ring_out, result_data);
    start_subcase($sformatf("rst_n released after %0d cycles, frame start %0d cycles later", release_cycles, offset),
                  "power-up");
    fork
      begin
        ring_cycles(8);
        ring_rst_n <= 1'b1;
      end
      begin
        clk_cycles(release_cycles);
        rst_n <= 1'b1;
        clk_cycles(offset);
        send_frame(FULL_WINDOWS);
      end
    join
    ring_cycles(6);
    ring_rewatch();
    read_status(status);
    ring_read(0, ADDR_COMMIT, pending);
    ring_read(0, ADDR_LINE_WINDOWS, line_windows);
    if (status !== CORE_RESET) begin
      miss($sformatf("STATUS reads %h after a frame of full-width rows, expected %h", status, CORE_RESET));
    end
    if (pending !== '0 || line_windows !== 16'(FULL_WINDOWS)) begin
      miss($sformatf("COMMIT %h and staged LINE_WINDOWS %0d after power-up", pending, line_windows));
    end
    end_subcase($sformatf("STATUS %h", status));
  endtask

  // Program
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("progress: case %s, clk period %0.3f ns", test_name, period_ns);

    if (test_name == "power_up") begin
      power_up();
    end else begin
      // Power-up: both resets together
      ring_cycles(12);
      rst_n <= 1'b1;
      ring_rst_n <= 1'b1;
      ring_cycles(6);
      ring_rewatch();
      case (test_name)
        "ring_reset_commit": begin
          for (int offset = 32; offset <= 50; offset++) begin
            ring_reset_commit(offset);
          end
        end
        "both_resets_commit": begin
          for (int offset = 6; offset <= 33; offset += 3) begin
            both_resets_commit(offset);
          end
        end
        "status_clear": begin
          for (int offset = 0; offset <= 20; offset++) begin
            status_clear(1'b0, offset);
          end
          for (int offset = 0; offset <= 20; offset++) begin
            status_clear(1'b1, offset);
          end
        end
        "status_clear_queued": begin
          for (int offset = 0; offset <= 80; offset += 2) begin
            status_clear_queued(offset);
          end
        end
        "core_reset_commit": begin
          for (int offset = 20; offset <= 50; offset++) begin
            core_reset_commit(offset);
          end
        end
        default: fail($sformatf("no case named %s", test_name));
      endcase
    end

    ring_drain();
    if (missed_subcases > 0) begin
      fail($sformatf("%0d misses in %0d of %0d sub-cases (%s)", misses, missed_subcases, subcases, missed_list));
    end else if (!failed) begin
      $display("progress: cycle %0d, %0d sub-cases as specified", cycle, subcases);
      $display("BENCH PASS");
      $finish;
    end
  end

  // Watchdog
  initial begin
    #(5.0e5);
    fail("watchdog");
  end

endmodule
