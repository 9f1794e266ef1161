// Serial divider

module pdaf_divider #(
  parameter int DIVIDEND_BITS = 21,
  parameter int DIVISOR_BITS = 12,
  parameter int QUOTIENT_BITS = 10,
  parameter int PARTS = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     done,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  localparam int TRIAL_BITS = DIVISOR_BITS + 1;
  localparam int PART_BITS = (TRIAL_BITS + PARTS - 1) / PARTS;
  localparam int CYCLES = QUOTIENT_BITS * PARTS;
  localparam int COUNT_BITS = $clog2(CYCLES + 1);
  localparam int PHASE_BITS = (PARTS > 1) ? $clog2(PARTS) : 1;

  // The quotient must fit, so the dividend bits above it are already a
  // remainder, smaller than the divisor
  logic [DIVISOR_BITS-1:0]  remainder;
  logic [QUOTIENT_BITS-1:0] low_bits;
  logic [TRIAL_BITS-1:0]    subtrahend;
  logic [COUNT_BITS-1:0]    cycles_left;
  logic [PHASE_BITS-1:0]    phase;

  wire [TRIAL_BITS-1:0] trial = {remainder, low_bits[QUOTIENT_BITS-1]};

  // Subtract in parts, low part first, with the borrow of each part
  // registered for the next. The trial stays put for PARTS cycles, so
  // the last part sees every lower part settled. Where the trial fits,
  // the difference is below the divisor and its top bit is zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TRIAL_BITS-1:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  short_of;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    localparam int LOW = p * PART_BITS;
    localparam int HIGH = (LOW + PART_BITS < TRIAL_BITS) ? LOW + PART_BITS - 1 : TRIAL_BITS - 1;
    localparam int WIDTH = HIGH - LOW + 1;

    logic           borrow_in;
    logic [WIDTH:0] part;

    if (p == 0) begin : g_first
      assign borrow_in = 1'b0;
    end else begin : g_next
      assign borrow_in = g_part[p-1].g_lower.borrow_q;
    end

    assign part = {1'b0, trial[HIGH:LOW]} - {1'b0, subtrahend[HIGH:LOW]} - (WIDTH+1)'(borrow_in);

    if (p == PARTS - 1) begin : g_last
      assign difference[HIGH:LOW] = part[WIDTH-1:0];
      assign short_of = part[WIDTH];
    end else begin : g_lower
      logic             borrow_q;
      logic [WIDTH-1:0] part_q;

      always_ff @(posedge clk) begin
        borrow_q <= part[WIDTH];
        part_q <= part[WIDTH-1:0];
      end

      assign difference[HIGH:LOW] = part_q;
    end
  end

  // A quotient bit is taken on the last phase
  wire step = (cycles_left != '0) & (phase == PHASE_BITS'(PARTS - 1));

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= DIVISOR_BITS'(dividend >> QUOTIENT_BITS);
      low_bits <= dividend[QUOTIENT_BITS-1:0];
      subtrahend <= TRIAL_BITS'(divisor);
    end else if (step) begin
      remainder <= short_of ? trial[DIVISOR_BITS-1:0] : difference[DIVISOR_BITS-1:0];
      low_bits <= low_bits << 1;
      quotient <= {quotient[QUOTIENT_BITS-2:0], ~short_of};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_left <= '0;
      phase <= '0;
      done <= 1'b0;
    end else begin
      done <= cycles_left == COUNT_BITS'(1);
      if (start) begin
        cycles_left <= COUNT_BITS'(CYCLES);
        phase <= '0;
      end else if (cycles_left != '0) begin
        cycles_left <= cycles_left - COUNT_BITS'(1);
        phase <= (phase == PHASE_BITS'(PARTS - 1)) ? '0 : phase + PHASE_BITS'(1);
      end
    end
  end

endmodule
