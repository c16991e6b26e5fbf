// Block-wide sizes shared by the tile and the top.
package eid_pkg;

  localparam int ENGINES = 4;             // window engines per tile, 2 to 4

  localparam int RINGS = 12;
  localparam int SLOTS = 6;
  localparam int TILES = 8;

  localparam int ET_BITS = 11;
  localparam int LL_BITS = 16;
  localparam int TOWER_BITS = ET_BITS + LL_BITS;
  localparam int COLUMN_BITS = RINGS * TOWER_BITS;

  localparam int SUM_ET_BITS = 15;
  localparam int SUM_LL_BITS = 20;

  localparam int TILE_CANDS = 4;
  localparam int OUT_CANDS = 8;

  localparam int TILE_SCAN_CHAINS = 7;
  localparam int TOP_CLK_SCAN_CHAINS = 9;
  localparam int TOP_PCLK_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = TILE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;

endpackage
