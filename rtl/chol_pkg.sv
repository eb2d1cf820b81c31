// Shared constants and control field positions
package chol_pkg;

  localparam int MAC_COLS = 2;
  localparam int TILES_MAX = 8;
  localparam int TILE_COUNT = TILES_MAX * (TILES_MAX + 1) / 2;
  localparam int ACC_WIDTH = 40;
  localparam int ALIGN_MAX = 23;
  localparam int ALIGN_MIN = -16;
  localparam logic signed [7:0] EXP_ZERO = -8'sd128;

  // op_ctl fields
  localparam int OP_MUL = 0;
  localparam int OP_HALF = 1;
  localparam int OP_SET = 2;
  localparam int OP_FIRST = 3;
  localparam int OP_NEGATE = 4;
  localparam int OP_PRELOAD = 5;
  localparam int OP_STAGE = 6;
  localparam int OP_STAGE_COL = 7;
  localparam int OP_STAGE_SHIFT = 9;
  localparam int OP_CTL_W = 15;

  // rd_ctl fields
  localparam int RD_MAG = 0;
  localparam int RD_READ = 1;
  localparam int RD_SET = 2;
  localparam int RD_COL = 3;
  localparam int RD_LOWER = 5;
  localparam int RD_ROW_HALF = 6;
  localparam int RD_COL_GROUP = 7;
  localparam int RD_CTL_W = 8;

endpackage
