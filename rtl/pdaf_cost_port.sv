// Cost readout port

module pdaf_cost_port
  import pdaf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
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

  logic [4:0]  beat;
  logic [3:0]  word_index;
  logic [63:0] header;
  logic [63:0] data_beat;
  logic        advance;
  logic        send_header;
  logic        send_data;

  assign word_index = 4'(beat - 5'd1);
  assign data_beat = window_lost ? '0 : words[64*word_index +: 64];

  always_comb begin
    header = '0;
    header[HEADER_COLUMN +: 6] = window_column;
    header[HEADER_ROW +: 7] = window_row;
    header[HEADER_LOST] = window_lost;
  end

  // The output register loads whenever it is empty or its beat moves
  assign advance = cost_ready || !cost_valid;
  assign send_header = advance && beat == 5'd0 && window_valid;
  assign send_data = advance && beat != 5'd0;
  assign window_taken = send_data && beat == 5'(COST_BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      cost_valid <= 1'b0;
      cost_data <= '0;
    end else if (send_header) begin
      beat <= 5'd1;
      cost_valid <= 1'b1;
      cost_data <= header;
    end else if (send_data) begin
      beat <= window_taken ? 5'd0 : beat + 5'd1;
      cost_valid <= 1'b1;
      cost_data <= data_beat;
    end else if (advance) begin
      cost_valid <= 1'b0;
    end
  end

endmodule
