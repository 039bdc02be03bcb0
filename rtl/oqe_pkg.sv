// Shared sizes and record layouts of the occlusion query engine.
package oqe_pkg;

  // SIZING
  localparam int COMPARE_TILES = 32;                 // legal: 16, 20, 32
  localparam int WINDOW_COLUMNS = COMPARE_TILES / 4;

  // SCREEN AND BLOCKS
  localparam int TILE_COLUMNS = 128;
  localparam int TILE_ROWS = 64;
  localparam int DEPTH_BITS = 12;
  localparam logic [11:0] FAR_DEPTH = 12'hFFF;

  // WINDOW
  localparam int TAGS = 64;
  localparam int TAG_BITS = 6;

  // ENGINE RECORDS
  localparam int DEPTH_RECORD_BITS = 201;
  localparam int QUERY_RECORD_BITS = 54;
  localparam int RESULT_RECORD_BITS = 30;

  // UPDATE RECORD
  localparam int UPDATE_BITS = 32;
  localparam int UPDATE_END = 31;
  localparam int UPDATE_INDEX_LSB = 24;
  localparam int UPDATE_OX_LSB = 20;
  localparam int UPDATE_OY_LSB = 16;
  localparam int UPDATE_MASK_LSB = 12;

  // SETTINGS
  localparam int MATRIX_TERMS = 12;
  localparam logic [15:0] UNIT_COEFFICIENT = 16'h1000;

  // SCAN CHAINS
  localparam int SLICE_CHAINS = 4;
  localparam int SPINE_CHAINS = 4;
  localparam int ENGINE_CHAINS = 4 * SLICE_CHAINS + SPINE_CHAINS;

endpackage
