// PDAF engine power-up X check

`timescale 1ns/1ps

module pdaf_engine_x_tb;

  localparam int BUS_LATENCY = 6;
  localparam int RESET_DEPTH = 5;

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
  int run_cycles = 1000;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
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
  bit data_note = 1'b0;
  longint end_cycle = -1;

  task automatic report(input string name, input logic [271:0] value, input int width);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: cycle %0d: %s has X or Z: %0h", cycle, name, value[271:0] & ((272'd1 << width) - 1));
    end
  endtask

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
    end

    if (ring_rst_n && ring_cycle > RESET_DEPTH) begin
      if ($isunknown(ring_out[27])) begin
        report("ring_out[27] (flit valid)", ring_out, 28);
      end else if ($isunknown(ring_out)) begin
        report("ring_out", ring_out, 28);
      end
    end

    if (rst_n && ring_rst_n && end_cycle < 0) begin
      end_cycle <= cycle + run_cycles;
    end

    if (end_cycle >= 0 && (cycle - end_cycle) % 250 == 0 && cycle < end_cycle) begin
      $display("cycle %0d: %0d cycles left, %0d errors", cycle, end_cycle - cycle, errors);
    end

    if (end_cycle >= 0 && cycle >= end_cycle) begin
      $display("cycle %0d: result_valid %b, ring_out %07h, bus_out %0h", cycle, result_valid, ring_out, bus_out);
      if (errors == 0) begin
        $display("FOUR-STATE PASS");
      end else begin
        $display("FOUR-STATE FAIL: %0d output samples with X or Z", errors);
      end
      $finish;
    end
  end

endmodule
