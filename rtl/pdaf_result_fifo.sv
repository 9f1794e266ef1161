// Result FIFO

module pdaf_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        push,
  input  logic [63:0] push_data,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,

  output logic [3:0]  level
);

  // Seven entries behind the output register make eight results
  localparam int DEPTH = 7;

  logic [63:0] entry [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [2:0]  stored;

  wire pop = out_valid & out_ready;
  wire out_free = ~out_valid | pop;
  wire bypass = push & out_free & (stored == 3'd0);
  wire refill = out_free & (stored != 3'd0);
  wire store = push & ~bypass;

  function automatic logic [2:0] next_pointer(logic [2:0] pointer);
    return (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Write behind the output register, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    pdaf_clock_gate u_gate (
      .clk        (clk),
      .enable     (store & (write_pointer == 3'(i))),
      .test_enable(test_enable),
      .rst_n      (rst_n),
      .gclk       (entry_clk)
    );

    logic [63:0] word;

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  // Refill the output register, or pass a push straight to it
  logic out_clk;

  pdaf_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (refill | bypass),
    .test_enable(test_enable),
    .rst_n      (rst_n),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= refill ? entry[read_pointer] : push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (out_free) begin
        out_valid <= refill | bypass;
      end
      if (refill) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (store) begin
        write_pointer <= next_pointer(write_pointer);
      end
      stored <= stored + 3'(store) - 3'(refill);
    end
  end

  assign level = {1'b0, stored} + {3'b0, out_valid};

endmodule
