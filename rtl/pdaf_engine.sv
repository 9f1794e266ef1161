// PDAF engine top

module pdaf_engine
  import pdaf_pkg::*;
(
  input  logic [271:0] bus_in,
  output logic [271:0] bus_out,
  input  logic         sensor_valid,
  input  logic [23:0]  sensor_data,
  output logic         result_valid,
  output logic [63:0]  result_data,
  input  logic         result_ready,
  input  logic [27:0]  ring_in,
  output logic [27:0]  ring_out,
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Top node registers 0x01 to 0x07
  localparam logic [111:0] TOP_DEFAULT = {
    16'd1,     // DILATE_RADIUS
    16'd64,    // MOTION_K
    16'd64,    // NOISE_FLOOR
    16'd16,    // NOISE_GAIN
    16'd1000,  // SAT_LEVEL
    16'd16,    // EXPOSURE_RATIO
    16'd64     // LINE_WINDOWS
  };

  localparam logic [111:0] TOP_MASK = {
    16'h0007,
    16'h00ff,
    16'hffff,
    16'h00ff,
    16'h03ff,
    16'h01ff,
    16'h007f
  };

  // ----------------------------------------------------------------- resets

  logic core_reset_sync_n;
  logic ring_reset_sync_n;

  pdaf_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_async_n(rst_n),
    .rst_sync_n (core_reset_sync_n)
  );

  pdaf_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_async_n(ring_rst_n),
    .rst_sync_n (ring_reset_sync_n)
  );

  // One register to the partitions, and one more for the top's own logic
  // to match the partitions' edge registers, so every unit leaves reset
  // in the same cycle
  logic core_reset_dist_n;
  logic core_reset_n;
  logic ring_reset_dist_n;
  logic ring_reset_n;

  always_ff @(posedge clk) begin
    core_reset_dist_n <= core_reset_sync_n;
    core_reset_n <= core_reset_dist_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_dist_n <= ring_reset_sync_n;
    ring_reset_n <= ring_reset_dist_n;
  end

  // -------------------------------------------------------------------- bus

  logic [271:0] bus_west;
  logic [271:0] bus_east;
  logic [271:0] bus_hop [0:4];

  always_ff @(posedge clk) begin
    bus_west <= bus_in;
    bus_east <= bus_hop[4];
  end

  assign bus_hop[0] = bus_west;
  assign bus_out = bus_east;

  // --------------------------------------------------------- top ring node

  // Bits that the node does not implement read as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [111:0] cfg_working;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         load_request;
  logic         load_ack;
  logic         cfg_load_core;
  logic         cfg_load_dist;
  logic         cfg_load_node;
  logic [3:0]   status_set;
  logic         lost_increment;
  logic [27:0]  ring_hop [0:4];

  pdaf_ring_node #(
    .TOP           (1'b1),
    .CFG_BASE      (1),
    .CFG_COUNT     (7),
    .CFG_DEFAULT   (TOP_DEFAULT),
    .CFG_MASK      (TOP_MASK),
    .STATUS_BITS   (4),
    .HAS_LOST_COUNT(1'b1),
    .ID            ({8'd1, 8'(SHIFTS)}),
    .EARLY_RESET   (1'b1)
  ) u_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_rst_early_n(ring_rst_n),
    .flit_in         (ring_in),
    .flit_out        (ring_hop[0]),
    .clk             (clk),
    .rst_n           (core_reset_n),
    .cfg_load        (cfg_load_node),
    .cfg_working     (cfg_working),
    .load_request    (load_request),
    .load_ack        (load_ack),
    .status_set      (status_set),
    .lost_increment  (lost_increment)
  );

  assign ring_out = ring_hop[4];

  wire [6:0]  line_windows = cfg_working[6:0];
  wire [8:0]  exposure_ratio = cfg_working[24:16];
  wire [9:0]  sat_level = cfg_working[41:32];
  wire [7:0]  noise_gain = cfg_working[55:48];
  wire [15:0] noise_floor = cfg_working[79:64];
  wire [7:0]  motion_k = cfg_working[87:80];
  wire [2:0]  dilate_radius = cfg_working[98:96];

  // Load at the first quad of a frame and hold the acknowledge until the
  // request drops. The node passes on only a request that is fit to take.
  logic frame_start;

  wire load_now = frame_start & load_request & ~load_ack;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      load_ack <= 1'b0;
      cfg_load_core <= 1'b0;
      cfg_load_dist <= 1'b0;
      cfg_load_node <= 1'b0;
    end else begin
      cfg_load_core <= load_now;
      cfg_load_dist <= cfg_load_core;
      cfg_load_node <= cfg_load_dist;
      if (load_now) begin
        load_ack <= 1'b1;
      end else if (!load_request) begin
        load_ack <= 1'b0;
      end
    end
  end

  // Flag the end of every core reset once
  logic core_reset_event;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_reset_event <= 1'b1;
    end else begin
      core_reset_event <= 1'b0;
    end
  end

  // --------------------------------------------------------------- aligner

  logic             stream_error;
  logic [60:0]      chain_hop [0:4];
  logic             stat_valid;
  logic             stat_first;
  logic             stat_first_row;
  logic             stat_last_row;
  logic             stat_bank;
  logic             stat_long_clear;
  logic             stat_short_clear;
  logic [8:0]       stat_long_level;
  logic [8:0]       stat_short_level;
  logic [1:0][8:0]  bank_ratio;
  logic [1:0][7:0]  bank_gain;
  logic [1:0][15:0] bank_floor;

  pdaf_aligner u_aligner (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .sensor_valid    (sensor_valid),
    .sensor_data     (sensor_data),
    .line_windows    (line_windows),
    .exposure_ratio  (exposure_ratio),
    .sat_level       (sat_level),
    .noise_gain      (noise_gain),
    .noise_floor     (noise_floor),
    .motion_k        (motion_k),
    .dilate_radius   (dilate_radius),
    .frame_start     (frame_start),
    .stream_error    (stream_error),
    .chain_out       (chain_hop[0]),
    .stat_valid      (stat_valid),
    .stat_first      (stat_first),
    .stat_first_row  (stat_first_row),
    .stat_last_row   (stat_last_row),
    .stat_bank       (stat_bank),
    .stat_long_clear (stat_long_clear),
    .stat_short_clear(stat_short_clear),
    .stat_long_level (stat_long_level),
    .stat_short_level(stat_short_level),
    .bank_ratio      (bank_ratio),
    .bank_gain       (bank_gain),
    .bank_floor      (bank_floor)
  );

  // ------------------------------------------------------ window statistics

  logic        stats_request;
  logic [6:0]  stats_address;
  logic        stats_valid;
  logic [9:0]  stats_data;

  pdaf_window_stats u_window_stats (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .stat_valid      (stat_valid),
    .stat_first      (stat_first),
    .stat_first_row  (stat_first_row),
    .stat_last_row   (stat_last_row),
    .stat_bank       (stat_bank),
    .stat_long_clear (stat_long_clear),
    .stat_short_clear(stat_short_clear),
    .stat_long_level (stat_long_level),
    .stat_short_level(stat_short_level),
    .bank_ratio      (bank_ratio),
    .bank_gain       (bank_gain),
    .bank_floor      (bank_floor),
    .read_request    (stats_request),
    .read_address    (stats_address),
    .read_valid      (stats_valid),
    .read_data       (stats_data)
  );

  // ----------------------------------------------------------------- fusion

  logic [3:0]       cost_valid;
  logic [3:0][63:0] cost_data;
  logic             cost_ready;
  logic             window_lost;
  logic             port_misaligned;

  pdaf_fusion u_fusion (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .cost_valid     (cost_valid),
    .cost_data      (cost_data),
    .cost_ready     (cost_ready),
    .stats_request  (stats_request),
    .stats_address  (stats_address),
    .stats_valid    (stats_valid),
    .stats_data     (stats_data),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .window_lost    (window_lost),
    .port_misaligned(port_misaligned)
  );

  assign status_set = {core_reset_event & core_reset_n, port_misaligned, stream_error, window_lost};
  assign lost_increment = window_lost;

  // ------------------------------------------------------------- partitions

  pdaf_corr u_corr0 (
    .chain_in  (chain_hop[0]),
    .chain_out (chain_hop[1]),
    .bus_in    (bus_hop[0]),
    .bus_out   (bus_hop[1]),
    .cost_valid(cost_valid[0]),
    .cost_ready(cost_ready),
    .cost_data (cost_data[0]),
    .cfg_load  (cfg_load_dist),
    .ring_in   (ring_hop[0]),
    .ring_out  (ring_hop[1]),
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (core_reset_dist_n),
    .ring_rst_n(ring_reset_dist_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 0 * CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 0 * CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  pdaf_corr u_corr1 (
    .chain_in  (chain_hop[1]),
    .chain_out (chain_hop[2]),
    .bus_in    (bus_hop[1]),
    .bus_out   (bus_hop[2]),
    .cost_valid(cost_valid[1]),
    .cost_ready(cost_ready),
    .cost_data (cost_data[1]),
    .cfg_load  (cfg_load_dist),
    .ring_in   (ring_hop[1]),
    .ring_out  (ring_hop[2]),
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (core_reset_dist_n),
    .ring_rst_n(ring_reset_dist_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 1 * CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 1 * CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  pdaf_corr u_corr2 (
    .chain_in  (chain_hop[2]),
    .chain_out (chain_hop[3]),
    .bus_in    (bus_hop[2]),
    .bus_out   (bus_hop[3]),
    .cost_valid(cost_valid[2]),
    .cost_ready(cost_ready),
    .cost_data (cost_data[2]),
    .cfg_load  (cfg_load_dist),
    .ring_in   (ring_hop[2]),
    .ring_out  (ring_hop[3]),
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (core_reset_dist_n),
    .ring_rst_n(ring_reset_dist_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 2 * CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 2 * CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  pdaf_corr u_corr3 (
    .chain_in  (chain_hop[3]),
    .chain_out (chain_hop[4]),
    .bus_in    (bus_hop[3]),
    .bus_out   (bus_hop[4]),
    .cost_valid(cost_valid[3]),
    .cost_ready(cost_ready),
    .cost_data (cost_data[3]),
    .cfg_load  (cfg_load_dist),
    .ring_in   (ring_hop[3]),
    .ring_out  (ring_hop[4]),
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (core_reset_dist_n),
    .ring_rst_n(ring_reset_dist_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 3 * CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 3 * CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  // The top's own chains are inserted by the flow
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // The chain ends at the east partition, and the top's own scan inputs
  // are connected by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [60:0] chain_end;
  logic [TOP_SCAN_CHAINS-1:0] scan_in_top;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chain_end = chain_hop[4];
  assign scan_in_top = scan_in[TOP_SCAN_CHAINS-1:0];

endmodule
