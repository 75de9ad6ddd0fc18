package miq_pkg;

  // sizing
  localparam int ENTRIES = 96;
  localparam int TILES = 8;
  localparam int ROWS = ENTRIES / TILES;
  localparam int ENTRY_BITS = 7;
  localparam int ROW_BITS = 4;

  // dispatch and issue
  localparam int SLOTS = 4;
  localparam int PORTS = 3;
  localparam int PAYLOAD_BITS = 48;
  localparam int TAG_BITS = 10;
  localparam int PC_BITS = 11;
  localparam int PORT_BITS = 2;
  localparam int STORE_PORT = 2;

  // events
  localparam int WAKE_BUSES = 6;
  localparam int STA_BUSES = 2;
  localparam int ROB_BITS = 10;

  // store queue
  localparam int SQ_ENTRIES = 64;
  localparam int SQ_BITS = 6;
  localparam int SQ_PTR_BITS = 7;

  // dependence predictor
  localparam int PRED_ENTRIES = 128;
  localparam int PRED_INDEX_BITS = 7;
  localparam int DIST_BITS = 6;
  localparam int DECAY_BITS = 16;

  // payload fields read by the scheduler
  localparam int PAYLOAD_ROB_LSB = 0;
  localparam int PAYLOAD_SQ_LSB = 10;

  // register port
  localparam int CFG_ADDR_BITS = 4;
  localparam int CFG_DATA_BITS = 32;

  // scan
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 6;
  localparam int TOP_CFG_CHAINS = 1;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CORE_CHAINS + TOP_CFG_CHAINS;

endpackage
