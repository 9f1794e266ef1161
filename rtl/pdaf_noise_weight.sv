// Noise weight of a window

module pdaf_noise_weight (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [19:0] long_sum,
  input  logic [19:0] short_sum,
  input  logic [11:0] long_count,
  input  logic [11:0] short_count,
  input  logic [8:0]  ratio,
  input  logic [7:0]  gain,
  input  logic [15:0] floor_level,

  output logic        done,
  output logic [8:0]  weight,
  output logic        empty
);

  logic        long_none;
  logic        short_none;
  logic [8:0]  ratio_q;
  logic [7:0]  gain_q;
  logic [15:0] floor_q;

  always_ff @(posedge clk) begin
    if (start) begin
      long_none <= long_count == 12'd0;
      short_none <= short_count == 12'd0;
      ratio_q <= ratio;
      gain_q <= gain;
      floor_q <= floor_level;
    end
  end

  // ------------------------------------------------------------ mean levels

  // lev = 2 sum / n, zero for an empty count
  logic       long_done;
  logic       short_done;
  logic [9:0] long_quotient;
  logic [9:0] short_quotient;

  pdaf_divider #(
    .DIVIDEND_BITS(21),
    .DIVISOR_BITS (12),
    .QUOTIENT_BITS(10)
  ) u_long_level (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .dividend({long_sum, 1'b0}),
    .divisor (long_count),
    .done    (long_done),
    .quotient(long_quotient)
  );

  pdaf_divider #(
    .DIVIDEND_BITS(21),
    .DIVISOR_BITS (12),
    .QUOTIENT_BITS(10)
  ) u_short_level (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .dividend({short_sum, 1'b0}),
    .divisor (short_count),
    .done    (short_done),
    .quotient(short_quotient)
  );

  wire [9:0] long_level = long_none ? 10'd0 : long_quotient;
  wire [9:0] short_level = short_none ? 10'd0 : short_quotient;

  // ----------------------------------------------------- ratio square, R * R

  logic [8:0][17:0] square_rows;
  logic [17:0]      square_sum;
  logic [17:0]      square_carry;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      square_rows[i] = ratio_q[i] ? 18'(ratio_q) << i : 18'd0;
    end
  end

  pdaf_carry_save #(
    .ROWS (9),
    .WIDTH(18)
  ) u_square (
    .rows (square_rows),
    .sum  (square_sum),
    .carry(square_carry)
  );

  // The ratio is held for the whole window, so these stages settle long
  // before the levels are known
  logic [17:0] square_sum_q;
  logic [17:0] square_carry_q;
  logic [8:0]  square_low;
  logic        square_low_carry;
  logic [8:0]  square_high_sum;
  logic [8:0]  square_high_carry;
  logic [17:0] ratio_square;

  always_ff @(posedge clk) begin
    square_sum_q <= square_sum;
    square_carry_q <= square_carry;
    {square_low_carry, square_low} <= {1'b0, square_sum_q[8:0]} + {1'b0, square_carry_q[8:0]};
    square_high_sum <= square_sum_q[17:9];
    square_high_carry <= square_carry_q[17:9];
    ratio_square <= {square_high_sum + square_high_carry + 9'(square_low_carry), square_low};
  end

  // -------------------------------------------- variances before the ratio

  // v = ((G lev) >> 4) + F, summed as (G lev + 16 F) >> 4
  logic [8:0][20:0] long_rows;
  logic [8:0][20:0] short_rows;
  logic [20:0]      long_row_sum;
  logic [20:0]      long_row_carry;
  logic [20:0]      short_row_sum;
  logic [20:0]      short_row_carry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      long_rows[i] = gain_q[i] ? 21'(long_level) << i : 21'd0;
      short_rows[i] = gain_q[i] ? 21'(short_level) << i : 21'd0;
    end
    long_rows[8] = 21'(floor_q) << 4;
    short_rows[8] = 21'(floor_q) << 4;
  end

  pdaf_carry_save #(
    .ROWS (9),
    .WIDTH(21)
  ) u_long_rows (
    .rows (long_rows),
    .sum  (long_row_sum),
    .carry(long_row_carry)
  );

  pdaf_carry_save #(
    .ROWS (9),
    .WIDTH(21)
  ) u_short_rows (
    .rows (short_rows),
    .sum  (short_row_sum),
    .carry(short_row_carry)
  );

  logic [20:0] long_sum_q;
  logic [20:0] long_carry_q;
  logic [20:0] short_sum_q;
  logic [20:0] short_carry_q;
  logic [6:0]  long_low;
  logic        long_low_carry;
  logic [9:0]  long_high_sum;
  logic [9:0]  long_high_carry;
  logic [6:0]  short_low;
  logic        short_low_carry;
  logic [9:0]  short_high_sum;
  logic [9:0]  short_high_carry;
  logic [16:0] long_variance;
  logic [16:0] short_base;

  // The bits below 4 only carry
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0] long_low_add = {1'b0, long_sum_q[10:0]} + {1'b0, long_carry_q[10:0]};
  wire [11:0] short_low_add = {1'b0, short_sum_q[10:0]} + {1'b0, short_carry_q[10:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    long_sum_q <= long_row_sum;
    long_carry_q <= long_row_carry;
    short_sum_q <= short_row_sum;
    short_carry_q <= short_row_carry;

    long_low <= long_low_add[10:4];
    long_low_carry <= long_low_add[11];
    long_high_sum <= long_sum_q[20:11];
    long_high_carry <= long_carry_q[20:11];
    short_low <= short_low_add[10:4];
    short_low_carry <= short_low_add[11];
    short_high_sum <= short_sum_q[20:11];
    short_high_carry <= short_carry_q[20:11];

    long_variance <= {long_high_sum + long_high_carry + 10'(long_low_carry), long_low};
    short_base <= {short_high_sum + short_high_carry + 10'(short_low_carry), short_low};
  end

  // ------------------------------------------------ short variance and total

  // v_s = (x R^2) >> 8, below 2^27, and v_l + v_s = (x R^2 + 256 v_l) >> 8
  // exactly, below 2^28. The eighteen rows are cut to four in two trees,
  // registered, and then cut to one pair for each sum.
  logic [8:0][35:0] scaled_rows_low;
  logic [8:0][35:0] scaled_rows_high;
  logic [3:0][35:0] scaled_four;
  logic [3:0][35:0] scaled_four_q;
  logic [34:0]      scaled_sum;
  logic [34:0]      scaled_carry;
  logic [35:0]      total_sum;
  logic [35:0]      total_carry;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      scaled_rows_low[i] = ratio_square[i] ? 36'(short_base) << i : 36'd0;
      scaled_rows_high[i] = ratio_square[i + 9] ? 36'(short_base) << (i + 9) : 36'd0;
    end
  end

  pdaf_carry_save #(
    .ROWS (9),
    .WIDTH(36)
  ) u_scaled_low (
    .rows (scaled_rows_low),
    .sum  (scaled_four[0]),
    .carry(scaled_four[1])
  );

  pdaf_carry_save #(
    .ROWS (9),
    .WIDTH(36)
  ) u_scaled_high (
    .rows (scaled_rows_high),
    .sum  (scaled_four[2]),
    .carry(scaled_four[3])
  );

  always_ff @(posedge clk) begin
    scaled_four_q <= scaled_four;
  end

  // x R^2 is below 2^35, so its pair is taken modulo 2^35
  pdaf_carry_save #(
    .ROWS (4),
    .WIDTH(35)
  ) u_scaled_pair (
    .rows ({scaled_four_q[3][34:0], scaled_four_q[2][34:0], scaled_four_q[1][34:0], scaled_four_q[0][34:0]}),
    .sum  (scaled_sum),
    .carry(scaled_carry)
  );

  pdaf_carry_save #(
    .ROWS (5),
    .WIDTH(36)
  ) u_total_pair (
    .rows ({36'(long_variance) << 8, scaled_four_q}),
    .sum  (total_sum),
    .carry(total_carry)
  );

  // Add each pair in three slices of twelve bits
  logic [34:0] scaled_sum_q;
  logic [34:0] scaled_carry_q;
  logic [35:0] total_sum_q;
  logic [35:0] total_carry_q;
  logic [3:0]  scaled_slice0;
  logic [11:0] scaled_slice1;
  logic [10:0] scaled_slice2;
  logic [3:0]  total_slice0;
  logic [11:0] total_slice1;
  logic [11:0] total_slice2;
  logic        scaled_carry0;
  logic        scaled_carry1;
  logic        total_carry0;
  logic        total_carry1;
  logic [22:0] scaled_high_sum;
  logic [22:0] scaled_high_carry;
  logic [23:0] total_high_sum;
  logic [23:0] total_high_carry;
  logic [10:0] scaled_top_sum;
  logic [10:0] scaled_top_carry;
  logic [11:0] total_top_sum;
  logic [11:0] total_top_carry;

  // The bits below 8 only carry
  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0] scaled_add0 = {1'b0, scaled_sum_q[11:0]} + {1'b0, scaled_carry_q[11:0]};
  wire [12:0] total_add0 = {1'b0, total_sum_q[11:0]} + {1'b0, total_carry_q[11:0]};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [12:0] scaled_add1 = {1'b0, scaled_high_sum[11:0]} + {1'b0, scaled_high_carry[11:0]}
                          + 13'(scaled_carry0);
  wire [12:0] total_add1 = {1'b0, total_high_sum[11:0]} + {1'b0, total_high_carry[11:0]}
                         + 13'(total_carry0);

  always_ff @(posedge clk) begin
    scaled_sum_q <= scaled_sum;
    scaled_carry_q <= scaled_carry;
    total_sum_q <= total_sum;
    total_carry_q <= total_carry;

    scaled_slice0 <= scaled_add0[11:8];
    scaled_carry0 <= scaled_add0[12];
    scaled_high_sum <= scaled_sum_q[34:12];
    scaled_high_carry <= scaled_carry_q[34:12];
    total_slice0 <= total_add0[11:8];
    total_carry0 <= total_add0[12];
    total_high_sum <= total_sum_q[35:12];
    total_high_carry <= total_carry_q[35:12];

    scaled_slice1 <= scaled_add1[11:0];
    scaled_carry1 <= scaled_add1[12];
    scaled_top_sum <= scaled_high_sum[22:12];
    scaled_top_carry <= scaled_high_carry[22:12];
    total_slice1 <= total_add1[11:0];
    total_carry1 <= total_add1[12];
    total_top_sum <= total_high_sum[23:12];
    total_top_carry <= total_high_carry[23:12];

    scaled_slice2 <= scaled_top_sum + scaled_top_carry + 11'(scaled_carry1);
    total_slice2 <= total_top_sum + total_top_carry + 12'(total_carry1);
  end

  // The stages run freely on held inputs, so the lower slices are still
  // valid beside the last one
  wire [26:0] short_variance = {scaled_slice2, scaled_slice1, scaled_slice0};
  wire [27:0] total_variance = {total_slice2, total_slice1, total_slice0};

  // --------------------------------------------------------------- weight

  // Stage timing after the levels: carry-save, two adds, two carry-save
  // stages and three adds, then the divider start
  logic [7:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[6:0], long_done & short_done};
    end
  end

  // w = 256 v_s / (v_l + v_s), three cycles per quotient bit
  logic       weight_done;
  logic [8:0] weight_quotient;
  logic       total_zero;

  always_ff @(posedge clk) begin
    if (step[7]) begin
      total_zero <= total_variance == 28'd0;
    end
  end

  pdaf_divider #(
    .DIVIDEND_BITS(35),
    .DIVISOR_BITS (28),
    .QUOTIENT_BITS(9),
    .PARTS        (3)
  ) u_weight (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (step[7]),
    .dividend({short_variance, 8'b0}),
    .divisor (total_variance),
    .done    (weight_done),
    .quotient(weight_quotient)
  );

  // Only the long exposure seen: 256; only the short one: 0. Both
  // variances zero give equal shares.
  always_ff @(posedge clk) begin
    if (weight_done) begin
      empty <= long_none & short_none;
      if (long_none) begin
        weight <= 9'd0;
      end else if (short_none) begin
        weight <= 9'd256;
      end else if (total_zero) begin
        weight <= 9'd128;
      end else begin
        weight <= weight_quotient;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= weight_done;
    end
  end

endmodule
