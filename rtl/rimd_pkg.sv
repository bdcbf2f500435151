package rimd_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int SLOTS = 3;
  localparam int PARTS = 4;
  localparam int BEATS = 72;
  localparam int POSITIONS = 64;
  localparam int CANDIDATES = PARTS * LANES * SLOTS;

  // scan chains
  localparam int PART_CHAINS = 12;
  localparam int TOP_CLK_CHAINS = 9;
  localparam int TOP_HCLK_CHAINS = 1;
  localparam int CHAINS = PARTS * PART_CHAINS + TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

endpackage
