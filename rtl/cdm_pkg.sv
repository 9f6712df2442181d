`ifndef CDM_BINS
`define CDM_BINS 2
`endif

package cdm_pkg;

  // sizing
  localparam int NUM_PARTS = 4;
  localparam int NUM_BINS = `CDM_BINS;
  localparam int TOTAL_BINS = NUM_PARTS * NUM_BINS;
  localparam int BIN_W = $clog2(TOTAL_BINS);

  // A bin count outside 1 to 3 gives both names the value 0, which stops elaboration.
  typedef enum int {
    BINS_OUTSIDE = 0,
    BINS_INSIDE = int'(NUM_BINS >= 1 && NUM_BINS <= 3)
  } bin_count_t;

  // image geometry
  localparam int COORD_W = 10;
  localparam int CELL_SHIFT = 3;
  localparam int ROWS = 128;
  localparam int COLS = 128;
  localparam int ROW_W = 7;
  localparam int COL_W = 7;
  localparam int PAIR_W = 6;
  localparam int WINDOW_ROWS = 16;
  localparam int MAX_DY = 56;
  localparam int BLANK_CYCLES = 128;
  localparam int FRAME_GAP_CYCLES = 1024;

  // retire result of one column of one bin
  localparam int RET_FIELD_W = 15;
  localparam int RET_DATA_W = 2 * NUM_BINS * RET_FIELD_W;

  // partition commands
  localparam logic [1:0] CMD_FRAME_START = 2'd0;
  localparam logic [1:0] CMD_PASS = 2'd1;
  localparam logic [1:0] CMD_CLEAR_ROW = 2'd2;
  localparam int CMD_QUIET_CYCLES = 4;

  // memories
  localparam int ACC_WORDS = 512;
  localparam int ACC_ADDR_W = 9;
  localparam int PART_SRAMS = NUM_BINS + 1;
  localparam int NUM_SRAMS = NUM_PARTS * PART_SRAMS + 4;
  localparam int LIST_WORDS = 256;
  localparam int LIST_ADDR_W = 8;
  localparam int CATALOG_WORDS = 512;
  localparam int CATALOG_ADDR_W = 9;
  localparam int PROBE_DEPTH = 4;
  localparam int MATCH_FIFO_DEPTH = 8;

  // matcher candidate bus, the bins of a triangle in its low bits
  localparam int CANDIDATE_W = 63 + 3 * BIN_W;

  // offset table
  // Up to two bins a 64-bit word holds both banks of a direction. Three bins take a 48-bit word for
  // each bank, and the port address gains a bit for the half-word above bit 31.
  localparam bit TABLE_BANK_WORDS = NUM_BINS > 2;
  localparam int TABLE_WORDS = TABLE_BANK_WORDS ? 256 : 64;
  localparam int TABLE_WIDTH = TABLE_BANK_WORDS ? 48 : 64;
  localparam int TABLE_ADDR_W = $clog2(TABLE_WORDS);
  localparam int TABLE_PORT_ADDR_W = TABLE_BANK_WORDS ? 8 : 7;

  // scan
  localparam int TOP_CHAINS = 11;
  localparam int PART_CHAINS = 2;

endpackage
