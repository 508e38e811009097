// Madura-AW package
package aw_pkg;

  // size parameter
  localparam int LANE_COLUMNS = 4;

  // raster geometry
  localparam int ROW_BEATS = 64;
  localparam int STRIPE_BEATS = 16;
  localparam int LANES = 4;
  localparam int BUFFER_ROWS = 28;
  localparam int ROW_WORDS = 36;
  localparam int DISPLACEMENT_LIMIT = 192;
  localparam int MIN_ROWS = 14;
  localparam int MAX_ROWS = 4096;

  // coefficient set
  localparam int COEF_WORDS = 16;
  localparam int TERMS = 10;
  localparam int SETTINGS_INDEX = 10;
  localparam int SLOTS = 32;
  localparam int MARK_SETS = 16;
  localparam int MARKS = 16;

endpackage
