// Clock gate

module pdaf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gclk
);

  // Open the gate during reset, so the gated flops see the edges that
  // their synchronous reset needs
  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable | ~rst_n),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
