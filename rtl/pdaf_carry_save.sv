// Carry-save adder tree

module pdaf_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of levels of 3:2 compressors
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Every level keeps ROWS slots, the unused ones at zero
  wire [ROWS-1:0][WIDTH-1:0] level [LEVELS+1];

  assign level[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN = rows_after(l);
    localparam int GROUPS = IN / 3;
    localparam int OUT = IN - GROUPS;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      wire [WIDTH-1:0] a = level[l][3*g];
      wire [WIDTH-1:0] b = level[l][3*g+1];
      wire [WIDTH-1:0] c = level[l][3*g+2];

      assign level[l+1][2*g] = a ^ b ^ c;
      assign level[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign level[l+1][r - GROUPS] = level[l][r];
    end

    for (genvar r = OUT; r < ROWS; r++) begin : g_unused
      assign level[l+1][r] = '0;
    end
  end

  assign sum = level[LEVELS][0];
  if (ROWS > 1) begin : g_carry
    assign carry = level[LEVELS][1];
  end else begin : g_single
    assign carry = '0;
  end

endmodule
