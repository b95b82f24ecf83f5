// ----------------------------------------------------------------
// iskar_pkg.sv    Shared sizes and codes
// ----------------------------------------------------------------

package iskar_pkg;

  // sizing
  localparam int NUM_TILES  = 6;
  localparam int SCAN_WIDTH = 4 * NUM_TILES + 2;

  // Tile t sits in row t / NUM_COLUMNS and column t % NUM_COLUMNS; columns
  // 2c and 2c + 1 share pin channel c
  localparam int NUM_COLUMNS  = (NUM_TILES + 1) / 2;
  localparam int NUM_CHANNELS = (NUM_COLUMNS + 1) / 2;

  // packet types
  localparam logic [3:0] TYPE_GLOBAL = 4'd1;
  localparam logic [3:0] TYPE_CONFIG = 4'd2;
  localparam logic [3:0] TYPE_DATA   = 4'd3;

  // load bus kinds
  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_GLOBAL = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // packet lengths
  localparam int DATA_BEATS = 1280;

  // result schedule
  localparam int LOAD_LATENCY   = 4;
  localparam int RESULT_LATENCY = 2;
  localparam int TILE_SCHEDULE  = 66;
  localparam int SCHEDULE_P     = LOAD_LATENCY + TILE_SCHEDULE + RESULT_LATENCY;

endpackage
