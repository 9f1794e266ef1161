// Correlator lane

module pdaf_sad_lane
  import pdaf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      active,
  input  logic [LONG_WIDTH+1:0]     left_long,
  input  logic [SHORT_WIDTH+1:0]    left_short,
  input  logic [LONG_WIDTH+1:0]     right_long,
  input  logic [SHORT_WIDTH+1:0]    right_short,
  input  logic                      skip_long,
  input  logic                      skip_short,
  input  logic                      clip_select_long,
  input  logic                      clip_select_short,
  input  logic                      window_first,
  input  logic                      window_last,
  input  logic [CLIP_WIDTH-1:0]     clip_long,
  input  logic [CLIP_WIDTH-1:0]     clip_short,
  output logic [LINE_SUM_WIDTH-1:0] line_sum_long,
  output logic [LINE_SUM_WIDTH-1:0] line_sum_short
);

  logic lane_clk;
  logic sum_clk;
  logic window_first_local;
  logic window_last_local;

  pdaf_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(test_enable),
    .rst_n      (rst_n),
    .gclk       (lane_clk)
  );

  pdaf_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (window_last_local),
    .test_enable(test_enable),
    .rst_n      (rst_n),
    .gclk       (sum_clk)
  );

  // Keep a local copy of the window markers to spare their fan-out
  always_ff @(posedge lane_clk) begin
    window_first_local <= window_first;
    window_last_local <= window_last;
  end

  // Absolute differences, quarter scale
  logic [LONG_WIDTH+2:0]  long_forward;
  logic [LONG_WIDTH+2:0]  long_backward;
  logic [SHORT_WIDTH+2:0] short_forward;
  logic [SHORT_WIDTH+2:0] short_backward;

  assign long_forward = {1'b0, left_long} - {1'b0, right_long};
  assign long_backward = {1'b0, right_long} - {1'b0, left_long};
  assign short_forward = {1'b0, left_short} - {1'b0, right_short};
  assign short_backward = {1'b0, right_short} - {1'b0, left_short};

  logic [LONG_WIDTH+2:0]  long_magnitude;
  logic [SHORT_WIDTH+2:0] short_magnitude;
  logic [LONG_WIDTH-1:0]  long_difference;
  logic [SHORT_WIDTH-1:0] short_difference;

  assign long_magnitude = long_forward[LONG_WIDTH+2] ? long_backward : long_forward;
  assign short_magnitude = short_forward[SHORT_WIDTH+2] ? short_backward : short_forward;

  always_ff @(posedge lane_clk) begin
    long_difference <= LONG_WIDTH'(long_magnitude >> 2);
    short_difference <= SHORT_WIDTH'(short_magnitude >> 2);
  end

  // Clip and mask
  logic [CLIP_WIDTH-1:0] long_term;
  logic [CLIP_WIDTH-1:0] short_term;
  logic                  long_over;
  logic                  short_over;

  assign long_over = clip_select_long || long_difference > clip_long;
  assign short_over = clip_select_short || short_difference > SHORT_WIDTH'(clip_short);

  always_ff @(posedge lane_clk) begin
    if (skip_long) begin
      long_term <= '0;
    end else if (long_over) begin
      long_term <= clip_long;
    end else begin
      long_term <= long_difference;
    end
    if (skip_short) begin
      short_term <= '0;
    end else if (short_over) begin
      short_term <= clip_short;
    end else begin
      short_term <= short_difference[CLIP_WIDTH-1:0];
    end
  end

  // Line accumulators
  logic [LINE_SUM_WIDTH-1:0] long_total;
  logic [LINE_SUM_WIDTH-1:0] short_total;
  logic [LINE_SUM_WIDTH-1:0] long_next;
  logic [LINE_SUM_WIDTH-1:0] short_next;

  assign long_next = (window_first_local ? '0 : long_total) + LINE_SUM_WIDTH'(long_term);
  assign short_next = (window_first_local ? '0 : short_total) + LINE_SUM_WIDTH'(short_term);

  always_ff @(posedge lane_clk) begin
    long_total <= long_next;
    short_total <= short_next;
  end

  always_ff @(posedge sum_clk) begin
    line_sum_long <= long_next;
    line_sum_short <= short_next;
  end

endmodule
