// Shared constants and control field positions
package chol_pkg;

  localparam int MAC_COLS = 1;
  localparam int TILES_MAX = 8;
  localparam int TILE_COUNT = TILES_MAX * (TILES_MAX + 1) / 2;
  localparam int ACC_WIDTH = 40;
  localparam int ALIGN_MAX = 23;
  localparam int ALIGN_MIN = -16;
  localparam logic signed [7:0] EXP_ZERO = -8'sd128;

  // A set holds 16 accumulators per partition, so a MAC holds 4 / MAC_COLS of them and a slot
  // spends one cycle on each for every column of A.
  localparam int SET_ACCUMULATORS = 4 / MAC_COLS;
  localparam int ACCUMULATOR_BITS = $clog2(SET_ACCUMULATORS);
  localparam int SLOT_CYCLES = 8 * SET_ACCUMULATORS;

  // Output column c of a tile is accumulator h of MAC j in the partitions of column group g.
  // The partition's local column is h * MAC_COLS + j.
  function automatic logic [1:0] local_column(input logic [2:0] column);
    return MAC_COLS == 2 ? {column[2], column[0]} : column[2:1];
  endfunction

  function automatic logic column_group(input logic [2:0] column);
    return MAC_COLS == 2 ? column[1] : column[0];
  endfunction

  function automatic logic [2:0] tile_column(input logic [1:0] local_index, input logic group);
    return MAC_COLS == 2 ? {local_index[1], group, local_index[0]} : {local_index, group};
  endfunction

  // op_ctl fields
  localparam int OP_MUL = 0;
  localparam int OP_ACCUMULATOR = 1;
  localparam int OP_SET = OP_ACCUMULATOR + ACCUMULATOR_BITS;
  localparam int OP_FIRST = OP_SET + 1;
  localparam int OP_NEGATE = OP_FIRST + 1;
  localparam int OP_PRELOAD = OP_NEGATE + 1;
  localparam int OP_STAGE = OP_PRELOAD + 1;
  localparam int OP_STAGE_COL = OP_STAGE + 1;
  localparam int OP_STAGE_SHIFT = OP_STAGE_COL + 2;
  localparam int OP_CTL_W = OP_STAGE_SHIFT + 6;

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
