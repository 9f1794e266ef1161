// PDAF engine power-up X check

`timescale 1ns/1ps

module pdaf_engine_x_tb;

  localparam int BUS_LATENCY = 6;
  localparam int RESET_DEPTH = 5;
  localparam int LINE_WINDOWS = 4;
  localparam int LINE_QUADS = 64 * LINE_WINDOWS;
  localparam int WINDOW_LINES = 32;
  localparam int RING_LATENCY = 5;
  localparam int LOAD_DELAY = 200;
  localparam int RESULT_TIMEOUT = 4000;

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

  // Run settings
  int core_reset_cycles = 16;
  int ring_reset_cycles = 8;
  int idle_cycles = 1000;
  int drain_cycles = 500;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("drain_cycles=%d", drain_cycles));
  end

  // Start both clocks at power-up
  always #0.5 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // Count edges from time 0
  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Release each reset after its own count of edges
  always @(negedge clk) begin
    if (!rst_n && cycle >= core_reset_cycles) begin
      rst_n <= 1'b1;
      $display("cycle %0d: rst_n released", cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_cycle >= ring_reset_cycles) begin
      ring_rst_n <= 1'b1;
      $display("cycle %0d: ring_rst_n released after %0d ring_clk cycles", cycle, ring_cycle);
    end
  end

  // Check the outputs every cycle
  int errors = 0;
  int results = 0;
  bit data_note = 1'b0;

  task automatic report(input string name, input logic [271:0] value, input int width);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: cycle %0d: %s has X or Z: %0h", cycle, name, value[271:0] & ((272'd1 << width) - 1));
    end
  endtask

  // Lane window markers. They have no reset and load on the lane clock, so
  // a lane gate left closed through the power-up reset keeps them unknown.
  localparam int TAPS = pdaf_pkg::WORD_LANES;

  `define LANE_MARKERS(corr, i) { \
    dut.corr.g_tap[i].u_even_lane.window_first_local, dut.corr.g_tap[i].u_even_lane.window_last_local, \
    dut.corr.g_tap[i].u_odd_lane.window_first_local, dut.corr.g_tap[i].u_odd_lane.window_last_local}

  logic [4*TAPS-1:0][3:0] lane_markers;

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    assign lane_markers[0 * TAPS + i] = `LANE_MARKERS(u_corr0, i);
    assign lane_markers[1 * TAPS + i] = `LANE_MARKERS(u_corr1, i);
    assign lane_markers[2 * TAPS + i] = `LANE_MARKERS(u_corr2, i);
    assign lane_markers[3 * TAPS + i] = `LANE_MARKERS(u_corr3, i);
  end

  `undef LANE_MARKERS

  // Sample at the clk edge, before the outputs take their new values.
  // A clock domain is checked once its reset has been released and has
  // also passed the synchronizer and distribution registers. The result
  // data is defined only with result_valid, and its datapath has no reset.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (cycle > BUS_LATENCY && $isunknown(bus_out)) begin
      report("bus_out", bus_out, 272);
    end

    if (rst_n && cycle > RESET_DEPTH) begin
      if ($isunknown(result_valid)) begin
        report("result_valid", result_valid, 1);
      end
      if (result_valid === 1'b1 && $isunknown(result_data)) begin
        report("result_data", result_data, 64);
      end
      if (result_valid === 1'b0 && $isunknown(result_data) && !data_note) begin
        data_note = 1'b1;
        $display("cycle %0d: note: result_data is X while result_valid is low", cycle);
      end
      if ($isunknown(scan_out)) begin
        report("scan_out", scan_out, pdaf_pkg::SCAN_CHAINS);
      end
      if ($isunknown(lane_markers)) begin
        report("lane window markers", lane_markers, 16 * TAPS);
      end
      if (result_valid === 1'b1 && result_ready) begin
        results++;
        $display("cycle %0d: result %0d: %016h", cycle, results, result_data);
      end
    end

    if (ring_rst_n && ring_cycle > RESET_DEPTH) begin
      if ($isunknown(ring_out[27])) begin
        report("ring_out[27] (flit valid)", ring_out, 28);
      end else if ($isunknown(ring_out)) begin
        report("ring_out", ring_out, 28);
      end
    end
  end

  // Count the returned flits, which must all have been taken
  int flits_sent = 0;
  int flits_returned = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out[27] === 1'b1) begin
      flits_returned++;
      if (ring_out[25] !== 1'b1) begin
        errors++;
        $display("ERROR: cycle %0d: ring flit %07h returned without ack", cycle, ring_out);
      end
    end
  end

  task automatic ring_write(input int hop, input int address, input int data);
    @(negedge ring_clk);
    ring_in <= {1'b1, 1'b1, 1'b0, 3'(hop), 6'(address), 16'(data)};
    flits_sent++;
  endtask

  task automatic wait_ring();
    @(negedge ring_clk);
    ring_in <= '0;
    repeat (RING_LATENCY + 2) @(negedge ring_clk);
    if (flits_returned != flits_sent) begin
      finish($sformatf("%0d of %0d ring flits returned", flits_returned, flits_sent));
    end
  endtask

  // Texture along the line, the right subpixel 5 quads ahead of the left
  function automatic logic [9:0] texture(input int x);
    return 10'(200 + (x * 37) % 301);
  endfunction

  task automatic send_row(input bit frame, input bit short_row);
    for (int x = 0; x < LINE_QUADS; x++) begin
      @(negedge clk);
      sensor_valid <= 1'b1;
      sensor_data <= {frame && x == 0, x == LINE_QUADS - 1, x == 0, short_row, texture(x + 5), texture(x)};
    end
  endtask

  task automatic finish(input string message);
    if (message != "") begin
      errors++;
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
    $display("cycle %0d: result_valid %b, ring_out %07h, %0d results, %0d errors", cycle, result_valid, ring_out,
             results, errors);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    int waited;

    // Idle after power-up
    wait (rst_n && ring_rst_n);
    repeat (idle_cycles) @(negedge clk);
    $display("cycle %0d: idle phase done, %0d errors", cycle, errors);
    if (results != 0) begin
      finish($sformatf("%0d results without traffic", results));
    end

    // Narrow the line and load it at the next frame start
    ring_write(0, 'h01, LINE_WINDOWS);
    ring_write(0, 'h00, 1);
    wait_ring();
    repeat (LOAD_DELAY) @(negedge clk);
    $display("cycle %0d: LINE_WINDOWS %0d and COMMIT written", cycle, LINE_WINDOWS);

    // Send one window row as a frame
    for (int line = 0; line < WINDOW_LINES; line++) begin
      send_row(line == 0, 1'b0);
      send_row(1'b0, 1'b1);
      if (line % 8 == 7) begin
        $display("cycle %0d: %0d line pairs sent, %0d errors", cycle, line + 1, errors);
      end
    end
    @(negedge clk);
    sensor_valid <= 1'b0;
    sensor_data <= '0;

    // Wait for the results of every window of the row
    waited = 0;
    while (results < LINE_WINDOWS) begin
      @(negedge clk);
      waited++;
      if (waited > RESULT_TIMEOUT) begin
        finish($sformatf("%0d of %0d results within %0d cycles of the last quad", results, LINE_WINDOWS,
                         RESULT_TIMEOUT));
      end
    end
    $display("cycle %0d: %0d results, %0d cycles after the last quad", cycle, results, waited);

    repeat (drain_cycles) @(negedge clk);
    finish("");
  end

endmodule
