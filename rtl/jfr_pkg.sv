package jfr_pkg;

  // frame geometry
  localparam int ETA_ROWS = 5;
  localparam int PHI_COLS = 16;
  localparam int FRAME_ROWS = ETA_ROWS + 2;
  localparam int FRAME_COLS = PHI_COLS + 2;
  localparam int FRAME_TOWERS = FRAME_ROWS * FRAME_COLS;
  localparam int CORE_TOWERS = ETA_ROWS * PHI_COLS;
  localparam int WORDS_PER_BC = 4;
  localparam int TOWERS_PER_WORD = (FRAME_TOWERS + WORDS_PER_BC - 1) / WORDS_PER_BC;

  // widths
  localparam int TOWER_BITS = 10;
  localparam int TOWER_BUS_BITS = TOWER_BITS * TOWERS_PER_WORD;
  localparam int SUM_BITS = 14;
  localparam int ENERGY_BITS = 13;
  localparam int POSITION_BITS = 7;
  localparam int JET_BITS = ENERGY_BITS + POSITION_BITS;
  localparam int JETS = 8;
  localparam int JET_LIST_BITS = JETS * JET_BITS;
  localparam int CANDIDATES = ((ETA_ROWS + 1) / 2) * (PHI_COLS / 2);
  localparam int BC_ID_BITS = 12;
  localparam int EVENT_BITS = 24;

  // latency ring and derandomizer
  localparam int RING_SRAMS = TOWER_BITS;
  localparam int RING_SLOTS = 128;
  localparam int RING_SLOT_BITS = 7;
  localparam int DERAND_SRAMS = 2;
  localparam int DERAND_SLOTS = 8;
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_ADDR_BITS = 8;
  localparam int SRAM_DATA_BITS = 64;

  // accept rules
  localparam int LATENCY_BITS = 7;
  localparam int LATENCY_MIN = 4;
  localparam int HISTORY_DEPTH = 84;
  localparam int COPY_SLOTS = 9;
  localparam int ACCEPT_SPACING = 4;

  // readout
  localparam int READOUT_BITS = 64;
  localparam int TOWERS_PER_READOUT_WORD = 6;

  // register file
  localparam int AXI_ADDR_BITS = 12;
  localparam int AXI_DATA_BITS = 32;
  localparam int SCAN_CHAINS = 16;

endpackage
