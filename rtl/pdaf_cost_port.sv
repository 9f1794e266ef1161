// Cost readout port

module pdaf_cost_port
  import pdaf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   window_valid,
  input  logic [5:0]             window_column,
  input  logic [6:0]             window_row,
  input  logic                   window_lost,
  input  logic [4*COST_BITS-1:0] window_costs,
  output logic                   window_taken,
  output logic                   cost_valid,
  output logic [63:0]            cost_data,
  input  logic                   cost_ready
);

  // Memory words as beats, low 64 bits first
  logic [1023:0] words;
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      words[256*m +: 256] = 256'(window_costs[COST_BITS*m +: COST_BITS]);
    end
  end

  logic [63:0] header;

  always_comb begin
    header = '0;
    header[HEADER_COLUMN +: 6] = window_column;
    header[HEADER_ROW +: 7] = window_row;
    header[HEADER_LOST] = window_lost;
  end

  // Next beat of the buffered window

  logic [4:0]  beat;
  logic [3:0]  word_index;
  logic        source_valid;
  logic [63:0] source_data;
  logic        source_last;
  logic [4:0]  beat_next;
  logic [3:0]  word_next;

  // The buffer still shows the window in the cycle after its last beat is
  // staged, because window_taken is registered
  assign source_valid = beat != 5'd0 || (window_valid && !window_taken);
  assign source_last = beat == 5'(COST_BEATS - 1);

  always_comb begin
    if (!source_valid) begin
      source_data = '0;
    end else if (beat == 5'd0) begin
      source_data = header;
    end else if (window_lost) begin
      source_data = '0;
    end else begin
      source_data = words[64*word_index +: 64];
    end
  end

  assign beat_next = source_last ? 5'd0 : beat + 5'd1;
  assign word_next = beat == 5'd0 ? 4'd0 : word_index + 4'd1;

  // Staging register and output register
  //
  // cost_ready arrives late in the cycle, so it only opens the clock gates
  // of these registers, and everything they load comes from registers.

  logic        staged_valid;
  logic [63:0] staged_data;
  logic        output_load;
  logic        staging_load;
  logic        output_clk;
  logic        staging_clk;

  assign output_load = cost_ready || !cost_valid;
  assign staging_load = cost_ready || !cost_valid || !staged_valid;

  pdaf_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(test_enable),
    .rst_n      (rst_n),
    .gclk       (output_clk)
  );

  pdaf_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (staging_load),
    .test_enable(test_enable),
    .rst_n      (rst_n),
    .gclk       (staging_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= staged_valid;
    end
  end

  // Leave the data out of reset, as the valid flags qualify it and an empty
  // staging register loads zero within two cycles of reset
  always_ff @(posedge output_clk) begin
    cost_data <= staged_data;
  end

  always_ff @(posedge staging_clk) begin
    staged_data <= source_data;
  end

  // Count the word beside the beat, so the data select comes from flops
  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      beat <= '0;
      word_index <= '0;
    end else begin
      staged_valid <= source_valid;
      if (source_valid) begin
        beat <= beat_next;
        word_index <= word_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_taken <= 1'b0;
    end else begin
      window_taken <= staging_load && source_valid && source_last;
    end
  end

endmodule
