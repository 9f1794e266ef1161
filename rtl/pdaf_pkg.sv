// PDAF engine parameters

// Both levels import this package, so each leaves some constants unused
/* verilator lint_off UNUSEDPARAM */
package pdaf_pkg;

  // Half-quad shifts per partition and exposure
  localparam int SHIFTS = 16;

  // Scan chains of at most 800 flops, one clock domain each: six on clk and
  // the last on ring_clk in each partition, fifteen on clk and the last on
  // ring_clk among the top's own flops, then the partitions' chains
  localparam int CORR_SCAN_CHAINS = 7;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * CORR_SCAN_CHAINS;

  // Lanes per cost memory word
  localparam int WORD_LANES = SHIFTS / 2;

  // Cost width and line sum scaling
  localparam int COST_WIDTH = 256 / WORD_LANES;
  localparam int COST_SCALE = (COST_WIDTH >= 21) ? 0 : 21 - COST_WIDTH;

  // Cost memory words used by the lanes
  localparam int COST_BITS = WORD_LANES * COST_WIDTH;

  // Node identification
  localparam logic [7:0] VERSION = 8'd1;
  localparam logic [15:0] NODE_ID = {VERSION, 8'(SHIFTS)};

  // Sample widths
  localparam int LONG_WIDTH = 10;
  localparam int SHORT_WIDTH = 14;
  localparam int CLIP_WIDTH = 10;
  localparam int LINE_SUM_WIDTH = 16;

  // Quad chain word, bits 31:0
  typedef struct packed {
    logic                   short_mask;
    logic                   long_mask;
    logic [SHORT_WIDTH-1:0] short_sample;
    logic [LONG_WIDTH-1:0]  long_sample;
    logic                   frame;
    logic                   last_row;
    logic                   first_row;
    logic                   last;
    logic                   first;
    logic                   valid;
  } left_group_t;

  // Quad chain word, bits 60:32
  typedef struct packed {
    logic                   short_mask;
    logic                   long_mask;
    logic [SHORT_WIDTH-1:0] short_sample;
    logic [LONG_WIDTH-1:0]  long_sample;
    logic                   last;
    logic                   first;
    logic                   valid;
  } right_group_t;

  typedef struct packed {
    right_group_t right;
    left_group_t  left;
  } chain_word_t;

  localparam int CHAIN_WIDTH = 61;

  // Field positions in the chain word
  localparam int LEFT_VALID = 0;
  localparam int LEFT_FIRST = 1;
  localparam int LEFT_LAST = 2;
  localparam int LEFT_FIRST_ROW = 3;
  localparam int LEFT_LAST_ROW = 4;
  localparam int LEFT_FRAME = 5;
  localparam int LEFT_LONG = 6;
  localparam int LEFT_SHORT = 16;
  localparam int LEFT_LONG_MASK = 30;
  localparam int LEFT_SHORT_MASK = 31;
  localparam int RIGHT_GROUP = 32;
  localparam int RIGHT_VALID = 32;
  localparam int RIGHT_FIRST = 33;
  localparam int RIGHT_LAST = 34;
  localparam int RIGHT_LONG = 35;
  localparam int RIGHT_SHORT = 45;
  localparam int RIGHT_LONG_MASK = 59;
  localparam int RIGHT_SHORT_MASK = 60;

  // Ring flit
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [2:0]  hop;
    logic [5:0]  address;
    logic [15:0] data;
  } flit_t;

  localparam int FLIT_WIDTH = 28;

  // Node register addresses
  localparam logic [5:0] ADDR_COMMIT = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h10;
  localparam logic [5:0] ADDR_LOST_COUNT = 6'h11;
  localparam logic [5:0] ADDR_ID = 6'h12;

  // Cost readout header
  localparam int HEADER_COLUMN = 0;
  localparam int HEADER_ROW = 6;
  localparam int HEADER_LOST = 13;
  localparam int COST_BEATS = 17;

endpackage
/* verilator lint_on UNUSEDPARAM */
