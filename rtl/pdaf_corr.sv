// Correlator partition

module pdaf_corr
  import pdaf_pkg::*;
(
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,
  input  logic [CHAIN_WIDTH-1:0] chain_in,
  output logic [CHAIN_WIDTH-1:0] chain_out,
  input  logic [271:0]           bus_in,
  output logic [271:0]           bus_out,
  output logic                   cost_valid,
  input  logic                   cost_ready,
  output logic [63:0]            cost_data,
  input  logic                   cfg_load,
  input  logic [FLIT_WIDTH-1:0]  ring_in,
  output logic [FLIT_WIDTH-1:0]  ring_out,
  input  logic                   scan_en,
  input  logic [CORR_SCAN_CHAINS-1:0] scan_in,
  output logic [CORR_SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // Edge registers

  logic core_reset_n;
  logic ring_reset_n;
  logic load;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
    load <= cfg_load;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // Bus station, carried through a core reset
  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

  chain_word_t chain_word;
  logic        left_in_valid;
  logic        right_in_valid;

  // Leave the input register out of reset, so a quad in the first cycle
  // after the reset pin rises meets the lines just as they leave reset
  always_ff @(posedge clk) begin
    chain_word <= chain_word_t'(chain_in);
    left_in_valid <= chain_in[LEFT_VALID];
    right_in_valid <= chain_in[RIGHT_VALID];
  end

  // Left delay and right taps

  localparam int LONG_PHASE = LONG_WIDTH + 2;
  localparam int SHORT_PHASE = SHORT_WIDTH + 2;

  left_group_t            left_line [1:WORD_LANES];
  logic [WORD_LANES:1]    left_valid;
  logic [LONG_WIDTH-1:0]  right_long [1:2];
  logic [SHORT_WIDTH-1:0] right_short [1:2];
  logic [WORD_LANES+1:1]  right_valid;
  logic [WORD_LANES+1:1]  right_long_mask;
  logic [WORD_LANES+1:1]  right_short_mask;
  logic [LONG_PHASE-1:0]  right_plus_long [1:WORD_LANES];
  logic [SHORT_PHASE-1:0] right_plus_short [1:WORD_LANES];
  logic                   line_active;
  logic                   line_clk;

  assign line_active = left_in_valid || right_in_valid || |left_valid || |right_valid;

  pdaf_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (line_active),
    .test_enable(scan_en),
    .rst_n      (core_reset_n),
    .gclk       (line_clk)
  );

  // Quarter phases at four times their value
  function automatic logic [LONG_PHASE-1:0] long_phase(
    logic [LONG_WIDTH-1:0] near,
    logic [LONG_WIDTH-1:0] far
  );
    return {1'b0, near, 1'b0} + LONG_PHASE'(near) + LONG_PHASE'(far);
  endfunction

  function automatic logic [SHORT_PHASE-1:0] short_phase(
    logic [SHORT_WIDTH-1:0] near,
    logic [SHORT_WIDTH-1:0] far
  );
    return {1'b0, near, 1'b0} + SHORT_PHASE'(near) + SHORT_PHASE'(far);
  endfunction

  always_ff @(posedge line_clk) begin
    left_line[1] <= chain_word.left;
    for (int i = 2; i <= WORD_LANES; i++) begin
      left_line[i] <= left_line[i-1];
    end
  end

  // Interpolate each right sample once, as it enters, and shift the phase
  // x + 1/4 down the taps beside the masks of its centre quad
  always_ff @(posedge line_clk) begin
    right_long[1] <= chain_word.right.long_sample;
    right_long[2] <= right_long[1];
    right_short[1] <= chain_word.right.short_sample;
    right_short[2] <= right_short[1];
    right_plus_long[1] <= long_phase(right_long[2], right_long[1]);
    right_plus_short[1] <= short_phase(right_short[2], right_short[1]);
    for (int i = 2; i <= WORD_LANES; i++) begin
      right_plus_long[i] <= right_plus_long[i-1];
      right_plus_short[i] <= right_plus_short[i-1];
    end
    right_long_mask <= {right_long_mask[WORD_LANES:1], chain_word.right.long_mask};
    right_short_mask <= {right_short_mask[WORD_LANES:1], chain_word.right.short_mask};
  end

  always_ff @(posedge line_clk) begin
    if (!core_reset_n) begin
      left_valid <= '0;
      right_valid <= '0;
    end else begin
      left_valid <= {left_valid[WORD_LANES-1:1], left_in_valid};
      right_valid <= {right_valid[WORD_LANES:1], right_in_valid};
    end
  end

  // Chain output, fields zero without a quad
  chain_word_t chain_next;

  always_comb begin
    chain_next.left = (core_reset_n && left_valid[WORD_LANES]) ? left_line[WORD_LANES] : '0;
    chain_next.right = (core_reset_n && right_in_valid) ? chain_word.right : '0;
  end

  always_ff @(posedge clk) begin
    chain_out <= chain_next;
  end

  // Window position

  left_group_t centre;
  logic        line_start;
  logic [11:0] position;
  logic [11:0] quad;
  logic [6:0]  row_count;
  logic        line_first_row;
  logic        line_last_row;
  logic        parity;
  logic [6:0]  row_now;
  logic        first_row_now;
  logic        last_row_now;
  logic        parity_now;

  always_comb begin
    centre = left_line[1];
    centre.valid = left_valid[1];
  end

  assign line_start = centre.valid && centre.first;
  assign quad = centre.first ? '0 : position;

  always_comb begin
    row_now = row_count;
    first_row_now = line_first_row;
    last_row_now = line_last_row;
    parity_now = parity;
    if (line_start) begin
      first_row_now = centre.first_row;
      last_row_now = centre.last_row;
      parity_now = !parity;
      if (centre.first_row) begin
        row_now = centre.frame ? '0 : row_count + 7'd1;
      end
    end
  end

  // Count quads and window rows from the left markers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      position <= '0;
      row_count <= '0;
      line_first_row <= 1'b0;
      line_last_row <= 1'b0;
      parity <= 1'b0;
    end else if (centre.valid) begin
      position <= quad + 12'd1;
      row_count <= row_now;
      line_first_row <= first_row_now;
      line_last_row <= last_row_now;
      parity <= parity_now;
    end
  end

  // Left interpolation

  logic [LONG_WIDTH-1:0]  previous_long;
  logic [SHORT_WIDTH-1:0] previous_short;
  logic                   phase_clk;
  logic [LONG_PHASE-1:0]  left_plus_long;
  logic [LONG_PHASE-1:0]  left_minus_long;
  logic [SHORT_PHASE-1:0] left_plus_short;
  logic [SHORT_PHASE-1:0] left_minus_short;

  assign previous_long = left_line[2][LEFT_LONG +: LONG_WIDTH];
  assign previous_short = left_line[2][LEFT_SHORT +: SHORT_WIDTH];

  pdaf_clock_gate u_phase_gate (
    .clk        (clk),
    .enable     (centre.valid),
    .test_enable(scan_en),
    .rst_n      (core_reset_n),
    .gclk       (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    left_plus_long <= long_phase(centre.long_sample, chain_word.left.long_sample);
    left_minus_long <= long_phase(centre.long_sample, previous_long);
    left_plus_short <= short_phase(centre.short_sample, chain_word.left.short_sample);
    left_minus_short <= short_phase(centre.short_sample, previous_short);
  end

  // Stage controls

  typedef struct packed {
    logic       valid;
    logic       window_last;
    logic [5:0] column;
    logic [6:0] row;
    logic       first_row;
    logic       last_row;
    logic       line_end;
    logic       parity;
  } stage_t;

  stage_t                stage1;
  stage_t                stage2;
  stage_t                stage3;
  stage_t                stage1_next;
  logic                  window_first_stage1;
  logic                  window_first_stage2;
  logic                  skip_long_stage1;
  logic                  skip_short_stage1;
  logic                  skip_long_stage2;
  logic                  skip_short_stage2;

  always_comb begin
    stage1_next.valid = centre.valid;
    stage1_next.window_last = centre.valid && (quad[5:0] == 6'd63 || centre.last);
    stage1_next.column = quad[11:6];
    stage1_next.row = row_now;
    stage1_next.first_row = first_row_now;
    stage1_next.last_row = last_row_now;
    stage1_next.line_end = centre.last;
    stage1_next.parity = parity_now;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      window_first_stage1 <= 1'b0;
      window_first_stage2 <= 1'b0;
      skip_long_stage1 <= 1'b1;
      skip_short_stage1 <= 1'b1;
      skip_long_stage2 <= 1'b1;
      skip_short_stage2 <= 1'b1;
    end else begin
      stage1 <= stage1_next;
      stage2 <= stage1;
      stage3 <= stage2;
      window_first_stage1 <= centre.valid && quad[5:0] == 6'd0;
      window_first_stage2 <= window_first_stage1;
      skip_long_stage1 <= !centre.valid || centre.long_mask;
      skip_short_stage1 <= !centre.valid || centre.short_mask;
      skip_long_stage2 <= skip_long_stage1;
      skip_short_stage2 <= skip_short_stage1;
    end
  end

  // Lanes

  localparam int NODE_REGISTERS = 2;

  localparam logic [CLIP_WIDTH-1:0] CLIP_DEFAULT = 10'd255;

  logic [16*NODE_REGISTERS-1:0]     cfg_working;
  logic                             frame_start_stage1;
  logic [CLIP_WIDTH-1:0]            clip_long;
  logic [CLIP_WIDTH-1:0]            clip_short;
  logic [SHIFTS*LINE_SUM_WIDTH-1:0] line_sum_long;
  logic [SHIFTS*LINE_SUM_WIDTH-1:0] line_sum_short;
  logic                             lanes_active;

  logic unused_working;
  assign unused_working = ^{cfg_working[31:16+CLIP_WIDTH], cfg_working[15:CLIP_WIDTH]};
  assign lanes_active = stage1.valid || stage2.valid || stage3.valid;

  // Take the clip levels as the first quad of a frame reaches the clip
  // stage. The next frame's load comes while the last line of this one is
  // still on the chain, so the working registers can be newer than the quads.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      frame_start_stage1 <= 1'b0;
      clip_long <= CLIP_DEFAULT;
      clip_short <= CLIP_DEFAULT;
    end else begin
      frame_start_stage1 <= line_start && centre.frame;
      if (frame_start_stage1) begin
        clip_long <= cfg_working[CLIP_WIDTH-1:0];
        clip_short <= cfg_working[16 +: CLIP_WIDTH];
      end
    end
  end

  // Right tap i holds the centre quad of lanes 2i and 2i + 1. The lanes see
  // its phase and its clip select one cycle after the quad was at the tap.
  for (genvar i = 0; i < WORD_LANES; i++) begin : g_tap
    localparam int CENTRE = WORD_LANES + 1 - i;

    logic [LONG_PHASE-1:0]  plus_long;
    logic [SHORT_PHASE-1:0] plus_short;
    logic                   clip_long_stage1;
    logic                   clip_short_stage1;
    logic                   clip_long_stage2;
    logic                   clip_short_stage2;

    assign plus_long = right_plus_long[CENTRE-1];
    assign plus_short = right_plus_short[CENTRE-1];

    // Charge the clip level for a masked or missing right quad
    always_ff @(posedge phase_clk) begin
      clip_long_stage1 <= !right_valid[CENTRE] || right_long_mask[CENTRE];
      clip_short_stage1 <= !right_valid[CENTRE] || right_short_mask[CENTRE];
    end

    always_ff @(posedge clk) begin
      clip_long_stage2 <= clip_long_stage1;
      clip_short_stage2 <= clip_short_stage1;
    end

    // Even lane takes the left phase x + 1/4, odd lane x - 1/4
    pdaf_sad_lane u_even_lane (
      .clk              (clk),
      .rst_n            (core_reset_n),
      .test_enable      (scan_en),
      .active           (lanes_active),
      .left_long        (left_plus_long),
      .left_short       (left_plus_short),
      .right_long       (plus_long),
      .right_short      (plus_short),
      .skip_long        (skip_long_stage2),
      .skip_short       (skip_short_stage2),
      .clip_select_long (clip_long_stage2),
      .clip_select_short(clip_short_stage2),
      .window_first     (window_first_stage2),
      .window_last      (stage2.window_last),
      .clip_long        (clip_long),
      .clip_short       (clip_short),
      .line_sum_long    (line_sum_long[LINE_SUM_WIDTH*(2*i+0) +: LINE_SUM_WIDTH]),
      .line_sum_short   (line_sum_short[LINE_SUM_WIDTH*(2*i+0) +: LINE_SUM_WIDTH])
    );

    pdaf_sad_lane u_odd_lane (
      .clk              (clk),
      .rst_n            (core_reset_n),
      .test_enable      (scan_en),
      .active           (lanes_active),
      .left_long        (left_minus_long),
      .left_short       (left_minus_short),
      .right_long       (plus_long),
      .right_short      (plus_short),
      .skip_long        (skip_long_stage2),
      .skip_short       (skip_short_stage2),
      .clip_select_long (clip_long_stage2),
      .clip_select_short(clip_short_stage2),
      .window_first     (window_first_stage2),
      .window_last      (stage2.window_last),
      .clip_long        (clip_long),
      .clip_short       (clip_short),
      .line_sum_long    (line_sum_long[LINE_SUM_WIDTH*(2*i+1) +: LINE_SUM_WIDTH]),
      .line_sum_short   (line_sum_short[LINE_SUM_WIDTH*(2*i+1) +: LINE_SUM_WIDTH])
    );
  end

  // Cost memories and port

  logic                   window_valid;
  logic [5:0]             window_column;
  logic [6:0]             window_row;
  logic                   window_lost;
  logic [4*COST_BITS-1:0] window_costs;
  logic                   window_taken;
  logic                   lost_event;

  pdaf_window_acc u_window_acc (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .line_sum_long (line_sum_long),
    .line_sum_short(line_sum_short),
    .window_done   (stage3.window_last),
    .column        (stage3.column),
    .row           (stage3.row),
    .first_row     (stage3.first_row),
    .last_row      (stage3.last_row),
    .line_end      (stage3.line_end),
    .line_parity   (stage3.parity),
    .window_valid  (window_valid),
    .window_column (window_column),
    .window_row    (window_row),
    .window_lost   (window_lost),
    .window_costs  (window_costs),
    .window_taken  (window_taken),
    .lost_event    (lost_event)
  );

  pdaf_cost_port u_cost_port (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .window_valid (window_valid),
    .window_column(window_column),
    .window_row   (window_row),
    .window_lost  (window_lost),
    .window_costs (window_costs),
    .window_taken (window_taken),
    .cost_valid   (cost_valid),
    .cost_data    (cost_data),
    .cost_ready   (cost_ready)
  );

  // Ring node

  logic unused_request;

  pdaf_ring_node #(
    .TOP           (1'b0),
    .CFG_BASE      (0),
    .CFG_COUNT     (NODE_REGISTERS),
    .CFG_DEFAULT   ({2{16'(CLIP_DEFAULT)}}),
    .CFG_MASK      ({16'h03ff, 16'h03ff}),
    .STATUS_BITS   (1),
    .HAS_LOST_COUNT(1'b0),
    .ID            (NODE_ID)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_rst_early_n(1'b1),
    .flit_in         (ring_in),
    .flit_out        (ring_out),
    .clk             (clk),
    .rst_n           (core_reset_n),
    .cfg_load        (load),
    .cfg_working     (cfg_working),
    .load_request    (unused_request),
    .load_ack        (1'b0),
    .status_set      (lost_event),
    .lost_increment  (1'b0)
  );

endmodule
