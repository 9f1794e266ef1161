// Reset synchronizer

module pdaf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta;

  // Synchronize both edges of the reset. The kit's scan flops have no
  // asynchronous reset, so the clock must run while the reset is applied.
  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    rst_sync_n <= meta;
  end

endmodule
