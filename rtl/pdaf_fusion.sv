// PDAF fusion

module pdaf_fusion
  import pdaf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       cost_valid,
  input  logic [3:0][63:0] cost_data,
  output logic             cost_ready,

  output logic             stats_request,
  output logic [6:0]       stats_address,
  input  logic             stats_valid,
  input  logic [9:0]       stats_data,

  output logic             result_valid,
  output logic [63:0]      result_data,
  input  logic             result_ready,

  output logic             window_lost,
  output logic             port_misaligned
);

  localparam int COST = COST_WIDTH;
  localparam int CARRY = COST - 1;
  localparam int WINDOW = 64 + CARRY;
  localparam int LANE_BITS = $clog2(SHIFTS);
  localparam int CURVE_BITS = $clog2(4 * SHIFTS);

  // Split points of the adds and compares that are too long for a cycle
  localparam int HALF = COST / 2;
  localparam int PRODUCT = COST + 8;
  localparam int SUM_CUT = (COST + 9) / 2;

  // Beat of a cost word in which a lane ends
  function automatic int lane_beat(int lane);
    return (COST * lane + COST - 1) / 64;
  endfunction

  // Lane position in {beat, carry}, the carry being the top bits of the
  // beat before
  function automatic int lane_offset(int lane);
    return COST * lane - 64 * lane_beat(lane) + CARRY;
  endfunction

  function automatic int beat_lanes(int beat);
    int count;
    count = 0;
    for (int lane = 0; lane < WORD_LANES; lane++) begin
      if (lane_beat(lane) == beat) begin
        count++;
      end
    end
    return count;
  endfunction

  // Compare cost values in two halves
  function automatic logic less(logic [COST-1:0] a, logic [COST-1:0] b);
    logic high_less;
    logic high_equal;
    logic low_less;
    high_less = a[COST-1:HALF] < b[COST-1:HALF];
    high_equal = a[COST-1:HALF] == b[COST-1:HALF];
    low_less = a[HALF-1:0] < b[HALF-1:0];
    return high_less | (high_equal & low_less);
  endfunction

  // ------------------------------------------------------------ cost ports

  // The ports are registered both ways, so a beat moves at most every
  // third cycle: ready is raised only where all four valids are known
  // to be high, and a moved beat is seen one cycle later in beat_q
  logic [3:0]       valid_q;
  logic [3:0][63:0] beat_q;
  logic             beat_in;
  logic             beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      beat_in <= 1'b0;
    end else begin
      valid_q <= cost_valid;
      beat_in <= cost_ready;
    end
  end

  pdaf_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (cost_ready),
    .test_enable(test_enable),
    .rst_n      (rst_n),
    .gclk       (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= cost_data;
  end

  // Count the 17 beats of a window
  logic [4:0] beat_count;

  wire header_in = beat_in & (beat_count == 5'd0);
  wire long_in = beat_in & (beat_count != 5'd0) & (beat_count <= 5'd8);
  wire short_in = beat_in & (beat_count >= 5'd9);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_in) begin
      beat_count <= (beat_count == 5'd16) ? 5'd0 : beat_count + 5'd1;
    end
  end

  // ---------------------------------------------------------- window header

  logic [5:0] window_column;
  logic [6:0] window_row;
  logic       window_lost_flag;

  wire [5:0] column0 = beat_q[0][HEADER_COLUMN +: 6];
  wire [6:0] row0 = beat_q[0][HEADER_ROW +: 7];

  wire columns_differ = (beat_q[1][HEADER_COLUMN +: 6] != column0)
                      | (beat_q[2][HEADER_COLUMN +: 6] != column0)
                      | (beat_q[3][HEADER_COLUMN +: 6] != column0);

  always_ff @(posedge clk) begin
    if (header_in) begin
      window_column <= column0;
      window_row <= row0;
      window_lost_flag <= beat_q[0][HEADER_LOST] | beat_q[1][HEADER_LOST]
                        | beat_q[2][HEADER_LOST] | beat_q[3][HEADER_LOST];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_misaligned <= 1'b0;
    end else begin
      port_misaligned <= header_in & columns_differ;
    end
  end

  // Fetch the weight of the window from the bank of its row's parity
  assign stats_request = header_in;
  assign stats_address = {row0[0], column0};

  logic [8:0] window_weight;
  logic       window_empty;
  logic       weight_ready;

  always_ff @(posedge clk) begin
    if (stats_valid) begin
      window_weight <= stats_data[8:0];
      window_empty <= stats_data[9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_ready <= 1'b0;
    end else if (header_in) begin
      weight_ready <= 1'b0;
    end else if (stats_valid) begin
      weight_ready <= 1'b1;
    end
  end

  // ------------------------------------------------------------ lane issue

  // A short beat completes the lanes that end in it; one lane of every
  // port is fused per cycle, and the next beat waits for the last one
  logic [2:0]           lanes_left;
  logic [LANE_BITS-1:0] lane_next;
  logic [2:0]           beat_lane_count;

  wire [1:0] word_beat = beat_count[1:0] - 2'd1;

  always_comb begin
    beat_lane_count = '0;
    for (int b = 0; b < 4; b++) begin
      if (word_beat == 2'(b)) begin
        beat_lane_count = 3'(beat_lanes(b));
      end
    end
  end

  wire [2:0] lanes_now = short_in ? beat_lane_count : lanes_left;
  wire issue = lanes_now != 3'd0;
  wire issue_last = lanes_now == 3'd1;
  wire window_done = issue_last & (lane_next == LANE_BITS'(SHIFTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_left <= '0;
      lane_next <= '0;
    end else begin
      lanes_left <= issue ? lanes_now - 3'd1 : 3'd0;
      if (header_in) begin
        lane_next <= '0;
      end else if (issue) begin
        lane_next <= lane_next + LANE_BITS'(1);
      end
    end
  end

  wire [LANE_BITS-1:0] lane_in_word = (lane_next >= LANE_BITS'(WORD_LANES))
                                    ? lane_next - LANE_BITS'(WORD_LANES) : lane_next;

  // The lanes of a window use its weight from their first issue on
  logic [8:0] lane_weight;

  always_ff @(posedge clk) begin
    if (issue & (lane_next == '0)) begin
      lane_weight <= window_weight;
    end
  end

  // ---------------------------------------------------------- lane pipeline

  // Stages: select, low difference, high difference, carry-save, low sum,
  // high sum, curve state
  localparam int LANE_STAGES = 6;

  logic                 lane_valid [1:LANE_STAGES];
  logic                 lane_first [1:LANE_STAGES];
  logic                 lane_last [1:LANE_STAGES];
  logic [LANE_BITS-1:0] lane_index [1:LANE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= LANE_STAGES; s++) begin
        lane_valid[s] <= 1'b0;
      end
    end else begin
      lane_valid[1] <= issue;
      for (int s = 2; s <= LANE_STAGES; s++) begin
        lane_valid[s] <= lane_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_first[1] <= lane_next == '0;
    lane_last[1] <= lane_next == LANE_BITS'(SHIFTS - 1);
    lane_index[1] <= lane_next;
    for (int s = 2; s <= LANE_STAGES; s++) begin
      lane_first[s] <= lane_first[s-1];
      lane_last[s] <= lane_last[s-1];
      lane_index[s] <= lane_index[s-1];
    end
  end

  // Per-port curve state after each fused lane
  logic [3:0][COST-1:0]      min_value;
  logic [3:0][LANE_BITS-1:0] min_index;
  logic [3:0][COST-1:0]      min_before;
  logic [3:0][COST-1:0]      min_after;
  logic [3:0]                need_after;
  logic [3:0][COST-1:0]      max_value;
  logic [3:0][COST-1:0]      first_value;
  logic [3:0][COST-1:0]      previous_value;

  wire fifo_shift = long_in | issue_last;

  for (genvar k = 0; k < 4; k++) begin : g_port
    logic [511:0]     long_fifo;
    logic [CARRY-1:0] long_carry;
    logic [CARRY-1:0] short_carry;
    logic [COST-1:0]  long_pick;
    logic [COST-1:0]  short_pick;
    logic             fifo_clk;

    // Keep the eight long beats until their short beats arrive
    pdaf_clock_gate u_fifo_gate (
      .clk        (clk),
      .enable     (fifo_shift),
      .test_enable(test_enable),
      .rst_n      (rst_n),
      .gclk       (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      long_fifo <= {beat_q[k], long_fifo[511:64]};
    end

    always_ff @(posedge clk) begin
      if (issue_last) begin
        long_carry <= long_fifo[63 -: CARRY];
        short_carry <= beat_q[k][63 -: CARRY];
      end
    end

    wire [WINDOW-1:0] long_window = {long_fifo[63:0], long_carry};
    wire [WINDOW-1:0] short_window = {beat_q[k], short_carry};

    always_comb begin
      long_pick = '0;
      short_pick = '0;
      for (int i = 0; i < WORD_LANES; i++) begin
        if (lane_in_word == LANE_BITS'(i)) begin
          long_pick = long_window[lane_offset(i) +: COST];
          short_pick = short_window[lane_offset(i) +: COST];
        end
      end
    end

    // Difference CL - CS in two halves
    logic [COST-1:0]      long_cost1;
    logic [COST-1:0]      short_cost1;
    logic [HALF-1:0]      difference_low2;
    logic                 borrow2;
    logic [COST-1:HALF]   long_high2;
    logic [COST-1:HALF]   short_high2;
    logic [COST-1:0]      short_cost2;
    logic [COST:0]        difference3;
    logic [COST-1:0]      short_cost3;

    wire [HALF:0] low_difference1 = {1'b0, long_cost1[HALF-1:0]} - {1'b0, short_cost1[HALF-1:0]};
    wire [COST-HALF:0] high_difference2 = {1'b0, long_high2} - {1'b0, short_high2}
                                        - (COST-HALF+1)'(borrow2);

    always_ff @(posedge clk) begin
      long_cost1 <= long_pick;
      short_cost1 <= short_pick;
      difference_low2 <= low_difference1[HALF-1:0];
      borrow2 <= low_difference1[HALF];
      long_high2 <= long_cost1[COST-1:HALF];
      short_high2 <= short_cost1[COST-1:HALF];
      short_cost2 <= short_cost1;
      difference3 <= {high_difference2, difference_low2};
      short_cost3 <= short_cost2;
    end

    // Fuse 256 CS + w (CL - CS) in carry-save form, modulo 2^PRODUCT; its
    // bits from 8 up are (w CL + (256 - w) CS) >> 8. Ten rows are cut to
    // four, registered, and cut to a pair ahead of the low sum.
    logic [4:0][PRODUCT-1:0] rows_low;
    logic [4:0][PRODUCT-1:0] rows_high;
    logic [3:0][PRODUCT-1:0] four;
    logic [3:0][PRODUCT-1:0] four4;
    logic [PRODUCT-1:0]      pair_sum;
    logic [PRODUCT-1:0]      pair_carry;

    always_comb begin
      for (int i = 0; i < 5; i++) begin
        rows_low[i] = lane_weight[i] ? PRODUCT'($signed(difference3)) << i : '0;
      end
      for (int i = 0; i < 4; i++) begin
        rows_high[i] = lane_weight[i + 5] ? PRODUCT'($signed(difference3)) << (i + 5) : '0;
      end
      rows_high[4] = PRODUCT'(short_cost3) << 8;
    end

    pdaf_carry_save #(
      .ROWS (5),
      .WIDTH(PRODUCT)
    ) u_rows_low (
      .rows (rows_low),
      .sum  (four[0]),
      .carry(four[1])
    );

    pdaf_carry_save #(
      .ROWS (5),
      .WIDTH(PRODUCT)
    ) u_rows_high (
      .rows (rows_high),
      .sum  (four[2]),
      .carry(four[3])
    );

    pdaf_carry_save #(
      .ROWS (4),
      .WIDTH(PRODUCT)
    ) u_pair (
      .rows (four4),
      .sum  (pair_sum),
      .carry(pair_carry)
    );

    logic [SUM_CUT-9:0]       fused_low5;
    logic                     fused_carry5;
    logic [PRODUCT-1:SUM_CUT] high_sum5;
    logic [PRODUCT-1:SUM_CUT] high_carry5;
    logic [COST-1:0]          fused6;

    // The bits below 8 only carry
    /* verilator lint_off UNUSEDSIGNAL */
    wire [SUM_CUT:0] low_sum4 = {1'b0, pair_sum[SUM_CUT-1:0]} + {1'b0, pair_carry[SUM_CUT-1:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      four4 <= four;
      fused_low5 <= low_sum4[SUM_CUT-1:8];
      fused_carry5 <= low_sum4[SUM_CUT];
      high_sum5 <= pair_sum[PRODUCT-1:SUM_CUT];
      high_carry5 <= pair_carry[PRODUCT-1:SUM_CUT];
      fused6 <= {high_sum5 + high_carry5 + (PRODUCT-SUM_CUT)'(fused_carry5), fused_low5};
    end

    // Track the minimum, lowest lane on ties, its neighbours and the peak
    wire new_min = lane_first[LANE_STAGES] | less(fused6, min_value[k]);
    wire new_max = lane_first[LANE_STAGES] | less(max_value[k], fused6);

    always_ff @(posedge clk) begin
      if (lane_valid[LANE_STAGES]) begin
        if (new_min) begin
          min_value[k] <= fused6;
          min_index[k] <= lane_index[LANE_STAGES];
          min_before[k] <= previous_value[k];
          need_after[k] <= 1'b1;
        end else if (need_after[k]) begin
          min_after[k] <= fused6;
          need_after[k] <= 1'b0;
        end
        if (new_max) begin
          max_value[k] <= fused6;
        end
        if (lane_first[LANE_STAGES]) begin
          first_value[k] <= fused6;
        end
        previous_value[k] <= fused6;
      end
    end
  end

  // ------------------------------------------------------------- curve tail

  logic [5:0] tail_column;
  logic [6:0] tail_row;
  logic       tail_lost;
  logic       tail_empty;

  always_ff @(posedge clk) begin
    if (window_done) begin
      tail_column <= window_column;
      tail_row <= window_row;
      tail_lost <= window_lost_flag;
      tail_empty <= window_empty;
    end
  end

  // Step 0 is the first cycle with the final curve state; the state is
  // read up to step 2 and then held in the tail's own registers
  logic [5:0] tail_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_step <= '0;
    end else begin
      tail_step <= {tail_step[4:0], lane_valid[LANE_STAGES] & lane_last[LANE_STAGES]};
    end
  end

  // Minimum over the four ports in two rounds, the lower port on ties
  logic            pick_low;
  logic            pick_high;
  logic [COST-1:0] low_value;
  logic [COST-1:0] high_value;
  logic [COST-1:0] peak_low;
  logic [COST-1:0] peak_high;
  logic [1:0]      best_port;
  logic [COST-1:0] best_value;
  logic [COST-1:0] peak;

  wire low_second = less(min_value[1], min_value[0]);
  wire high_second = less(min_value[3], min_value[2]);
  wire take_high = less(high_value, low_value);

  always_ff @(posedge clk) begin
    pick_low <= low_second;
    pick_high <= high_second;
    low_value <= low_second ? min_value[1] : min_value[0];
    high_value <= high_second ? min_value[3] : min_value[2];
    peak_low <= less(max_value[0], max_value[1]) ? max_value[1] : max_value[0];
    peak_high <= less(max_value[2], max_value[3]) ? max_value[3] : max_value[2];

    best_port <= take_high ? {1'b1, pick_high} : {1'b0, pick_low};
    best_value <= take_high ? high_value : low_value;
    peak <= less(peak_low, peak_high) ? peak_high : peak_low;
  end

  // Neighbours of the minimum, across a port boundary where needed
  wire [LANE_BITS-1:0] best_lane = min_index[best_port];
  wire best_at_start = best_lane == '0;
  wire best_at_end = best_lane == LANE_BITS'(SHIFTS - 1);

  logic [COST-1:0]       fit_before;
  logic [COST-1:0]       fit_centre;
  logic [COST-1:0]       fit_after;
  logic                  fit_edge;
  logic [CURVE_BITS-1:0] fit_position;
  logic [COST-1:0]       fit_peak;

  always_ff @(posedge clk) begin
    if (tail_step[2]) begin
      fit_before <= best_at_start ? previous_value[best_port - 2'd1] : min_before[best_port];
      fit_after <= best_at_end ? first_value[best_port + 2'd1] : min_after[best_port];
      fit_centre <= best_value;
      fit_edge <= (best_port == 2'd0 & best_at_start) | (best_port == 2'd3 & best_at_end);
      fit_position <= CURVE_BITS'(best_port) * CURVE_BITS'(SHIFTS) + CURVE_BITS'(best_lane);
      fit_peak <= peak;
    end
  end

  // Curvature a + c - 2b in carry-save form modulo 2^(COST+1), where it
  // lies at the minimum, then in two halves
  logic [COST:0] curve_sum;
  logic [COST:0] curve_carry;

  pdaf_carry_save #(
    .ROWS (4),
    .WIDTH(COST + 1)
  ) u_curvature (
    .rows ({(COST+1)'(1), ~{fit_centre, 1'b0}, (COST+1)'(fit_after), (COST+1)'(fit_before)}),
    .sum  (curve_sum),
    .carry(curve_carry)
  );

  // Differences a - c, c - a and hi - b, low halves first
  wire [HALF:0] before_after_low = {1'b0, fit_before[HALF-1:0]} - {1'b0, fit_after[HALF-1:0]};
  wire [HALF:0] after_before_low = {1'b0, fit_after[HALF-1:0]} - {1'b0, fit_before[HALF-1:0]};
  wire [HALF:0] peak_centre_low = {1'b0, fit_peak[HALF-1:0]} - {1'b0, fit_centre[HALF-1:0]};
  wire [HALF+1:0] curve_low = {1'b0, curve_sum[HALF:0]} + {1'b0, curve_carry[HALF:0]};

  logic [HALF:0]         curve_low5;
  logic                  curve_carry5;
  logic [COST:HALF+1]    curve_high_sum5;
  logic [COST:HALF+1]    curve_high_carry5;
  logic [HALF:0]         before_after5;
  logic [HALF:0]         after_before5;
  logic [HALF:0]         peak_centre5;

  always_ff @(posedge clk) begin
    curve_low5 <= curve_low[HALF:0];
    curve_carry5 <= curve_low[HALF+1];
    curve_high_sum5 <= curve_sum[COST:HALF+1];
    curve_high_carry5 <= curve_carry[COST:HALF+1];
    before_after5 <= before_after_low;
    after_before5 <= after_before_low;
    peak_centre5 <= peak_centre_low;
  end

  // High halves; the curvature is never negative at the minimum
  wire [COST-HALF:0] before_after_high = {1'b0, fit_before[COST-1:HALF]} - {1'b0, fit_after[COST-1:HALF]}
                                       - (COST-HALF+1)'(before_after5[HALF]);
  wire [COST-HALF-1:0] after_before_high = fit_after[COST-1:HALF] - fit_before[COST-1:HALF]
                                         - (COST-HALF)'(after_before5[HALF]);
  wire [COST-HALF-1:0] peak_centre_high = fit_peak[COST-1:HALF] - fit_centre[COST-1:HALF]
                                        - (COST-HALF)'(peak_centre5[HALF]);
  wire [COST:HALF+1] curve_high = curve_high_sum5 + curve_high_carry5 + (COST-HALF)'(curve_carry5);

  logic [COST+4:0] slope_dividend;
  logic [COST:0]   slope_divisor;
  logic            slope_negative;
  logic            slope_none;
  logic [COST+7:0] ratio_dividend;
  logic [COST-1:0] ratio_divisor;
  logic            peak_none;

  always_ff @(posedge clk) begin
    slope_negative <= before_after_high[COST-HALF];
    slope_dividend <= {before_after_high[COST-HALF] ? {after_before_high, after_before5[HALF-1:0]}
                                                    : {before_after_high[COST-HALF-1:0], before_after5[HALF-1:0]},
                       5'b0};
    slope_divisor <= {curve_high, curve_low5};
    ratio_dividend <= {peak_centre_high, peak_centre5[HALF-1:0], 8'b0};
    ratio_divisor <= fit_peak;
    peak_none <= fit_peak == '0;
  end

  always_ff @(posedge clk) begin
    slope_none <= fit_edge | (slope_divisor == '0);
  end

  // Subpixel fraction f = 32 |a - c| / den, at most 32; it ends before
  // the confidence
  logic [5:0] slope_quotient;

  pdaf_divider #(
    .DIVIDEND_BITS(COST + 5),
    .DIVISOR_BITS (COST + 1),
    .QUOTIENT_BITS(6),
    .PARTS        (3)
  ) u_slope (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (tail_step[5]),
    .dividend(slope_dividend),
    .divisor (slope_divisor),
    /* verilator lint_off PINCONNECTEMPTY */
    .done    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .quotient(slope_quotient)
  );

  // Confidence 256 (hi - b) / hi, at most 256
  logic       ratio_done;
  logic [8:0] ratio_quotient;

  pdaf_divider #(
    .DIVIDEND_BITS(COST + 8),
    .DIVISOR_BITS (COST),
    .QUOTIENT_BITS(9),
    .PARTS        (3)
  ) u_confidence (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (tail_step[5]),
    .dividend(ratio_dividend),
    .divisor (ratio_divisor),
    .done    (ratio_done),
    .quotient(ratio_quotient)
  );

  // ---------------------------------------------------------- result word

  // The coarse part has six zero bits, so only its upper bits take the
  // sign of the fraction
  wire [9:0]  shift_index = 10'(fit_position) - 10'(2 * SHIFTS);
  wire [6:0]  fraction = slope_none ? 7'd0
                       : slope_negative ? 7'd0 - {1'b0, slope_quotient}
                       : {1'b0, slope_quotient};
  wire [15:0] disparity = {shift_index + {10{fraction[6]}}, fraction[5:0]};
  wire [7:0]  confidence = peak_none ? 8'd0 : ratio_quotient[8] ? 8'd255 : ratio_quotient[7:0];

  logic [23:0] min_cost;
  if (COST > 24) begin : g_saturate
    assign min_cost = (fit_centre[COST-1:24] != '0) ? 24'hffffff : fit_centre[23:0];
  end else begin : g_fit
    assign min_cost = 24'(fit_centre);
  end

  logic [63:0] result_word;
  always_comb begin
    if (tail_lost) begin
      result_word = {1'b1, 2'b00, tail_row, tail_column, 48'd0};
    end else if (tail_empty) begin
      result_word = {1'b0, 1'b1, 1'b0, tail_row, tail_column, 48'd0};
    end else begin
      result_word = {2'b00, fit_edge, tail_row, tail_column, min_cost, confidence, disparity};
    end
  end

  // Windows from their header to their push, against the FIFO space
  logic [3:0] fifo_level;
  logic [3:0] in_flight;

  pdaf_result_fifo u_result_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .push       (ratio_done),
    .push_data  (result_word),
    .out_valid  (result_valid),
    .out_data   (result_data),
    .out_ready  (result_ready),
    .level      (fifo_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      window_lost <= 1'b0;
    end else begin
      in_flight <= in_flight + 4'(header_in) - 4'(ratio_done);
      window_lost <= ratio_done & tail_lost;
    end
  end

  wire credit = (fifo_level + in_flight) <= 4'd8;

  // ------------------------------------------------------------ beat pacing

  // Take a header as soon as it is offered and wait for FIFO space at the
  // first cost beat. The weight is then read before a long result stall
  // can hold the window past the next write of its statistics bank.
  logic want_beat;
  always_comb begin
    if (beat_count == 5'd1) begin
      want_beat = credit;
    end else if (beat_count >= 5'd9) begin
      want_beat = weight_ready;
    end else begin
      want_beat = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_ready <= 1'b0;
    end else begin
      cost_ready <= (&valid_q) & ~beat_in & ~cost_ready & (lanes_left <= 3'd2) & want_beat;
    end
  end

endmodule
