// Window statistics

module pdaf_window_stats (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             stat_valid,
  input  logic             stat_first,
  input  logic             stat_first_row,
  input  logic             stat_last_row,
  input  logic             stat_bank,
  input  logic             stat_long_clear,
  input  logic             stat_short_clear,
  input  logic [8:0]       stat_long_level,
  input  logic [8:0]       stat_short_level,

  input  logic [1:0][8:0]  bank_ratio,
  input  logic [1:0][7:0]  bank_gain,
  input  logic [1:0][15:0] bank_floor,

  input  logic             read_request,
  input  logic [6:0]       read_address,
  output logic             read_valid,
  output logic [9:0]       read_data
);

  // ------------------------------------------------------------ line sums

  logic [5:0] position;
  logic [5:0] column;
  logic       line_first_row;
  logic       line_last_row;
  logic       line_bank;

  wire [5:0] position_now = stat_first ? 6'd0 : position;
  wire [5:0] column_now = stat_first ? 6'd0 : column;
  wire       restart = position_now == 6'd0;
  wire       window_end = position_now == 6'd63;

  wire [8:0] long_add = stat_long_clear ? stat_long_level : 9'd0;
  wire [8:0] short_add = stat_short_clear ? stat_short_level : 9'd0;

  // Add the low byte every quad; its carry goes into the high part one
  // cycle later, and is still pending when the window ends
  logic [7:0] long_low;
  logic       long_carry;
  logic [6:0] long_high;
  logic [7:0] short_low;
  logic       short_carry;
  logic [6:0] short_high;
  logic [6:0] long_count;
  logic [6:0] short_count;

  always_ff @(posedge clk) begin
    if (stat_valid) begin
      {long_carry, long_low} <= {1'b0, restart ? 8'd0 : long_low} + {1'b0, long_add[7:0]};
      {short_carry, short_low} <= {1'b0, restart ? 8'd0 : short_low} + {1'b0, short_add[7:0]};
      long_high <= (restart ? 7'd0 : long_high + 7'(long_carry)) + 7'(long_add[8]);
      short_high <= (restart ? 7'd0 : short_high + 7'(short_carry)) + 7'(short_add[8]);
      long_count <= (restart ? 7'd0 : long_count) + 7'(stat_long_clear);
      short_count <= (restart ? 7'd0 : short_count) + 7'(stat_short_clear);
    end
  end

  // Count quads and windows along the line
  logic       line_done;
  logic [5:0] done_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      column <= '0;
      line_first_row <= 1'b0;
      line_last_row <= 1'b0;
      line_bank <= 1'b0;
      line_done <= 1'b0;
      done_column <= '0;
    end else begin
      line_done <= stat_valid & window_end;
      if (stat_valid) begin
        position <= position_now + 6'd1;
        column <= window_end ? column_now + 6'd1 : column_now;
        done_column <= column_now;
      end
      if (stat_valid & stat_first) begin
        line_first_row <= stat_first_row;
        line_last_row <= stat_last_row;
        line_bank <= stat_bank;
      end
    end
  end

  // --------------------------------------------------- read-modify-write

  logic [14:0] pending_long_sum;
  logic [14:0] pending_short_sum;
  logic [6:0]  pending_long_count;
  logic [6:0]  pending_short_count;
  logic [6:0]  rmw_address;
  logic        rmw_fresh;
  logic        rmw_final;

  always_ff @(posedge clk) begin
    if (line_done) begin
      pending_long_sum <= {long_high + 7'(long_carry), long_low};
      pending_short_sum <= {short_high + 7'(short_carry), short_low};
      pending_long_count <= long_count;
      pending_short_count <= short_count;
      rmw_address <= {line_bank, done_column};
      rmw_fresh <= line_first_row;
      rmw_final <= line_last_row;
    end
  end

  // Read, register the word, clear it on a first line, add the low
  // halves, then the high halves
  logic        rmw_read;
  logic        rmw_return;
  logic        rmw_base;
  logic        rmw_low;
  logic        rmw_high;
  logic        rmw_done;
  logic [63:0] read_word;
  logic [63:0] base_word;
  logic [9:0]  low_long_sum;
  logic [9:0]  low_short_sum;
  logic [5:0]  low_long_count;
  logic [5:0]  low_short_count;
  logic [3:0]  low_carries;
  logic [63:0] final_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_read <= 1'b0;
      rmw_return <= 1'b0;
      rmw_base <= 1'b0;
      rmw_low <= 1'b0;
      rmw_high <= 1'b0;
      rmw_done <= 1'b0;
    end else begin
      rmw_read <= line_done;
      rmw_return <= rmw_read;
      rmw_base <= rmw_return;
      rmw_low <= rmw_base;
      rmw_high <= rmw_low;
      rmw_done <= rmw_high;
    end
  end

  // The first line of a window row starts from zero and reads nothing
  always_ff @(posedge clk) begin
    if (rmw_base) begin
      base_word <= rmw_fresh ? 64'd0 : read_word;
    end
  end

  wire [10:0] add_long_sum = {1'b0, base_word[9:0]} + {1'b0, pending_long_sum[9:0]};
  wire [10:0] add_short_sum = {1'b0, base_word[29:20]} + {1'b0, pending_short_sum[9:0]};
  wire [6:0]  add_long_count = {1'b0, base_word[45:40]} + {1'b0, pending_long_count[5:0]};
  wire [6:0]  add_short_count = {1'b0, base_word[57:52]} + {1'b0, pending_short_count[5:0]};

  always_ff @(posedge clk) begin
    if (rmw_low) begin
      low_long_sum <= add_long_sum[9:0];
      low_short_sum <= add_short_sum[9:0];
      low_long_count <= add_long_count[5:0];
      low_short_count <= add_short_count[5:0];
      low_carries <= {add_short_count[6], add_long_count[6], add_short_sum[10], add_long_sum[10]};
    end
    if (rmw_high) begin
      final_word[9:0] <= low_long_sum;
      final_word[19:10] <= base_word[19:10] + 10'(pending_long_sum[14:10]) + 10'(low_carries[0]);
      final_word[29:20] <= low_short_sum;
      final_word[39:30] <= base_word[39:30] + 10'(pending_short_sum[14:10]) + 10'(low_carries[1]);
      final_word[45:40] <= low_long_count;
      final_word[51:46] <= base_word[51:46] + 6'(pending_long_count[6]) + 6'(low_carries[2]);
      final_word[57:52] <= low_short_count;
      final_word[63:58] <= base_word[63:58] + 6'(pending_short_count[6]) + 6'(low_carries[3]);
    end
  end

  // ---------------------------------------------------------- noise weight

  // After the last line of a window row the word is replaced by the
  // window's weight, and a fusion read of that window waits for it
  logic       weight_start;
  logic       weight_done;
  logic [8:0] weight;
  logic       weight_empty;
  logic       weight_busy;
  logic [6:0] weight_address;
  logic       weight_pending;

  assign weight_start = rmw_done & rmw_final;

  pdaf_noise_weight u_noise_weight (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (weight_start),
    .long_sum   (final_word[19:0]),
    .short_sum  (final_word[39:20]),
    .long_count (final_word[51:40]),
    .short_count(final_word[63:52]),
    .ratio      (bank_ratio[rmw_address[6]]),
    .gain       (bank_gain[rmw_address[6]]),
    .floor_level(bank_floor[rmw_address[6]]),
    .done       (weight_done),
    .weight     (weight),
    .empty      (weight_empty)
  );

  // --------------------------------------------------------------- memory

  // Every macro input comes from a register. Priority: the read and the
  // write of the read-modify-write, the weight write, then a fusion read.
  logic        mem_ce;
  logic        mem_we;
  logic [6:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic        fusion_pending;
  logic [6:0]  fusion_address;
  logic        fusion_issue;

  wire want_rmw_read = line_done & ~line_first_row;
  wire want_rmw_write = rmw_done & ~rmw_final;
  wire want_weight_write = weight_pending & ~want_rmw_read & ~want_rmw_write;
  wire [6:0] request_address = fusion_pending ? fusion_address : read_address;
  wire want_fusion = read_request | fusion_pending;
  wire fusion_blocked = weight_busy & (weight_address == request_address);
  wire grant_fusion = want_fusion & ~fusion_blocked & ~want_rmw_read & ~want_rmw_write & ~weight_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      fusion_issue <= 1'b0;
      read_valid <= 1'b0;
      fusion_pending <= 1'b0;
      weight_busy <= 1'b0;
      weight_pending <= 1'b0;
    end else begin
      mem_ce <= want_rmw_read | want_rmw_write | want_weight_write | grant_fusion;
      mem_we <= want_rmw_write | want_weight_write;
      fusion_issue <= grant_fusion;
      read_valid <= fusion_issue;
      fusion_pending <= want_fusion & ~grant_fusion;
      if (line_done & line_last_row) begin
        weight_busy <= 1'b1;
      end else if (want_weight_write) begin
        weight_busy <= 1'b0;
      end
      if (weight_done) begin
        weight_pending <= 1'b1;
      end else if (want_weight_write) begin
        weight_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_done & line_last_row) begin
      weight_address <= {line_bank, done_column};
    end
    if (read_request & ~fusion_pending) begin
      fusion_address <= read_address;
    end
    if (want_rmw_read) begin
      mem_addr <= {line_bank, done_column};
    end else if (want_rmw_write) begin
      mem_addr <= rmw_address;
    end else if (want_weight_write) begin
      mem_addr <= weight_address;
    end else begin
      mem_addr <= request_address;
    end
    if (want_rmw_write) begin
      mem_wdata <= final_word;
    end else begin
      mem_wdata <= {54'd0, weight_empty, weight};
    end
    if (rmw_return) begin
      read_word <= mem_rdata;
    end
  end

  pdaf_sram_128x64 u_memory (
    .clk  (clk),
    .ce   (mem_ce),
    .we   (mem_we),
    .addr (mem_addr),
    .wdata(mem_wdata),
    .rdata(mem_rdata)
  );

  // The fusion registers the weight word itself
  assign read_data = mem_rdata[9:0];

endmodule
