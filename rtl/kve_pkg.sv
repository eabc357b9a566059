package kve_pkg;

  // array size
  localparam int DOT_WIDTH = 16;
  localparam int ROUND_CYCLES = 32768 / DOT_WIDTH;
  localparam int PHASE_CYCLES = ROUND_CYCLES / 2;
  localparam int CHUNKS = 128 / DOT_WIDTH;
  localparam int KEY_PARTS = 32 / DOT_WIDTH;

  // step geometry
  localparam int HEADS = 4;
  localparam int DIMS = 128;
  localparam int TILE_KEYS = 32;
  localparam int MAX_TILES = 16;
  localparam int BANKS = 4;
  localparam int SLOTS = 2048;
  localparam int MAX_RECENT = 64;

  // scan chains per level and clock domain
  localparam int BANK_CHAINS = 23;
  localparam int MERGE_CHAINS = 40;
  localparam int TOP_CLK_CHAINS = 9;
  localparam int TOP_AXI_CHAINS = 1;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + MERGE_CHAINS + TOP_CLK_CHAINS + TOP_AXI_CHAINS;

  // result stream kinds
  localparam logic [1:0] RES_STAT = 2'd0;
  localparam logic [1:0] RES_PART = 2'd1;
  localparam logic [1:0] RES_INCR = 2'd2;
  localparam logic [1:0] RES_STAT_LAST = 2'd3;

  localparam logic [15:0] BF16_NEG_INF = 16'hff80;

endpackage
