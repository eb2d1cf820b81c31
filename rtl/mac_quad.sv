// Multiply-accumulate partition: four grid rows by MAC_COLS units, each with two accumulator
// sets, so that one set accumulates a tile quarter while the other is read out. Preloads are
// aligned on arrival and wait in a staging register until the first product of their
// accumulator. Readout gives the smallest leading sign count of a set, then rounds one local
// column per request to 16 bits with the shift that the top derives from it.
module mac_quad
  import chol_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [63:0]            op_a,
  input  logic [MAC_COLS*16-1:0] op_b,
  input  logic [OP_CTL_W-1:0]    op_ctl,
  input  logic [5:0]             rd_shift,
  input  logic [RD_CTL_W-1:0]    rd_ctl,
  output logic [63:0]            res_data,
  output logic                   res_valid,
  output logic [5:0]             res_mag,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  localparam int ROWS = 4;
  localparam int LOCAL_COLUMNS = SET_ACCUMULATORS * MAC_COLS;
  localparam int SET_SIZE = ROWS * LOCAL_COLUMNS;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // pin registers
  logic                   reset_n_in;
  logic [63:0]            a_in;
  logic [MAC_COLS*16-1:0] b_in;
  logic [OP_CTL_W-1:0]    op_ctl_in;
  logic [5:0]             rd_shift_in;
  logic [RD_CTL_W-1:0]    rd_ctl_in;

  always_ff @(posedge core_clk) begin
    reset_n_in <= core_rst_n;
    a_in <= op_a;
    b_in <= op_b;
    op_ctl_in <= op_ctl;
    rd_shift_in <= rd_shift;
    rd_ctl_in <= rd_ctl;
  end

  // A request at the pins while core_rst_n is low is dropped
  logic reset;

  assign reset = !reset_n_in;

  // operand control
  logic                        product_in;
  logic [ACCUMULATOR_BITS-1:0] index_in;
  logic                        stage_in;
  logic [1:0]                  stage_column_in;
  logic [5:0]                  stage_shift_in;

  assign product_in = op_ctl_in[OP_MUL];
  assign index_in = op_ctl_in[OP_ACCUMULATOR +: ACCUMULATOR_BITS];
  assign stage_in = op_ctl_in[OP_STAGE];
  assign stage_column_in = op_ctl_in[OP_STAGE_COL +: 2];
  assign stage_shift_in = op_ctl_in[OP_STAGE_SHIFT +: 6];

  // Booth digits of B
  logic [MAC_COLS-1:0][7:0] digit_negative_in;
  logic [MAC_COLS-1:0][7:0] digit_nonzero_in;
  logic [MAC_COLS-1:0][7:0] digit_two_in;

  for (genvar column = 0; column < MAC_COLS; column++) begin : g_encode
    booth_encode u_encode (
      .multiplier     (b_in[16*column +: 16]),
      .negate         (op_ctl_in[OP_NEGATE]),
      .digit_negative (digit_negative_in[column]),
      .digit_nonzero  (digit_nonzero_in[column]),
      .digit_two      (digit_two_in[column])
    );
  end

  // Operand registers. A is sent with h = 0 and held for the other accumulators, whose cycles
  // may carry a preload on op_a instead.
  logic [ROWS-1:0][15:0]       a_operand;
  logic [MAC_COLS-1:0][7:0]    digit_negative;
  logic [MAC_COLS-1:0][7:0]    digit_nonzero;
  logic [MAC_COLS-1:0][7:0]    digit_two;
  logic                        operand_valid;
  logic [ACCUMULATOR_BITS-1:0] operand_index;
  logic                        operand_set;
  logic                        operand_first;
  logic                        operand_preload;

  always_ff @(posedge core_clk) begin
    if (product_in && index_in == '0) begin
      a_operand <= a_in;
    end
    if (product_in) begin
      digit_negative <= digit_negative_in;
      digit_nonzero <= digit_nonzero_in;
      digit_two <= digit_two_in;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= product_in;
    end
    operand_index <= index_in;
    operand_set <= op_ctl_in[OP_SET];
    operand_first <= op_ctl_in[OP_FIRST];
    operand_preload <= op_ctl_in[OP_PRELOAD];
  end

  // control beside the first multiplier stage
  logic                        multiply_valid;
  logic [ACCUMULATOR_BITS-1:0] multiply_index;
  logic                        multiply_set;
  logic                        multiply_first;
  logic                        multiply_preload;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= operand_valid;
    end
    multiply_index <= operand_index;
    multiply_set <= operand_set;
    multiply_first <= operand_first;
    multiply_preload <= operand_preload;
  end

  // preload staging, [local column][row]
  logic [ROWS-1:0][38:0]                    aligned;
  logic [LOCAL_COLUMNS-1:0][ROWS-1:0][38:0] staged;

  for (genvar row = 0; row < ROWS; row++) begin : g_align
    preload_align u_align (
      .value   (a_in[16*row +: 16]),
      .shift   (stage_shift_in),
      .aligned (aligned[row])
    );
  end

  always_ff @(posedge core_clk) begin
    if (stage_in && !reset) begin
      staged[stage_column_in] <= aligned;
    end
  end

  // MAC grid; local column h * MAC_COLS + j is accumulator h of MAC j
  logic [1:0][SET_SIZE-1:0][39:0] held;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < MAC_COLS; column++) begin : g_mac
      logic [SET_ACCUMULATORS-1:0][38:0]   staged_row;
      logic [2*SET_ACCUMULATORS-1:0][39:0] accumulator;

      for (genvar h = 0; h < SET_ACCUMULATORS; h++) begin : g_staged
        assign staged_row[h] = staged[MAC_COLS*h + column][row];
      end

      mac_unit u_mac (
        .clk            (core_clk),
        .reset          (reset),
        .multiplicand   (a_operand[row]),
        .digit_negative (digit_negative[column]),
        .digit_nonzero  (digit_nonzero[column]),
        .digit_two      (digit_two[column]),
        .product_valid  (multiply_valid),
        .index          (multiply_index),
        .set            (multiply_set),
        .first          (multiply_first),
        .preload        (multiply_preload),
        .staged         (staged_row),
        .accumulator    (accumulator)
      );

      for (genvar set = 0; set < 2; set++) begin : g_set
        for (genvar h = 0; h < SET_ACCUMULATORS; h++) begin : g_accumulator
          assign held[set][LOCAL_COLUMNS*row + MAC_COLS*h + column] = accumulator[SET_ACCUMULATORS*set + h];
        end
      end
    end
  end

  // Readout requests. The set select reaches every accumulator, so each row takes the requests
  // from a pin register of its own.
  logic [ROWS-1:0][RD_CTL_W-1:0] rd_ctl_row;

  always_ff @(posedge core_clk) begin
    rd_ctl_row <= {ROWS{rd_ctl}};
  end

  logic                 magnitude_in;
  logic                 read_in;
  logic [ROWS-1:0]      read_set_in;
  logic [ROWS-1:0][1:0] read_column_in;
  logic [ROWS-1:0]      lower_in;
  logic [ROWS-1:0]      row_half_in;
  logic [ROWS-1:0]      column_group_in;

  assign magnitude_in = rd_ctl_in[RD_MAG];
  assign read_in = rd_ctl_in[RD_READ];

  for (genvar row = 0; row < ROWS; row++) begin : g_request
    assign read_set_in[row] = rd_ctl_row[row][RD_SET];
    assign read_column_in[row] = rd_ctl_row[row][RD_COL +: 2];
    assign lower_in[row] = rd_ctl_row[row][RD_LOWER];
    assign row_half_in[row] = rd_ctl_row[row][RD_ROW_HALF];
    assign column_group_in[row] = rd_ctl_row[row][RD_COL_GROUP];
  end

  // Requested set. In an update of a diagonal tile the entries above the diagonal count as zero,
  // tile row 4 x row half + q against tile column 2 x MAC_COLS x h + MAC_COLS x column group + j.
  logic [SET_SIZE-1:0][39:0] selected;
  logic [SET_SIZE-1:0]       above;

  for (genvar row = 0; row < ROWS; row++) begin : g_select_row
    for (genvar h = 0; h < SET_ACCUMULATORS; h++) begin : g_select_accumulator
      for (genvar column = 0; column < MAC_COLS; column++) begin : g_select_column
        localparam int INDEX = LOCAL_COLUMNS*row + MAC_COLS*h + column;

        assign selected[INDEX] = read_set_in[row] ? held[1][INDEX] : held[0][INDEX];
        assign above[INDEX] = lower_in[row]
                              && (2*MAC_COLS*h + MAC_COLS*column_group_in[row] + column
                                  > 4*row_half_in[row] + row);
      end
    end
  end

  // magnitude
  logic [5:0] magnitude;
  logic       magnitude_valid;

  readout_magnitude u_magnitude (
    .clk         (core_clk),
    .reset       (reset),
    .request     (magnitude_in),
    .accumulator (selected),
    .ignore      (above),
    .count       (magnitude),
    .count_valid (magnitude_valid)
  );

  // read
  logic [ROWS-1:0][15:0] rounded;

  for (genvar row = 0; row < ROWS; row++) begin : g_round
    logic [39:0] candidate [LOCAL_COLUMNS];
    logic        candidate_above [LOCAL_COLUMNS];

    for (genvar column = 0; column < LOCAL_COLUMNS; column++) begin : g_candidate
      assign candidate[column] = selected[LOCAL_COLUMNS*row + column];
      assign candidate_above[column] = above[LOCAL_COLUMNS*row + column];
    end

    readout_round u_round (
      .clk     (core_clk),
      .value   (candidate[read_column_in[row]]),
      .shift   (rd_shift_in),
      .ignore  (candidate_above[read_column_in[row]]),
      .rounded (rounded[row])
    );
  end

  logic read_valid;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_in;
    end
  end

  // output registers
  always_ff @(posedge core_clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= read_valid;
    end
    if (read_valid && !reset) begin
      res_data <= rounded;
    end
    if (magnitude_valid && !reset) begin
      res_mag <= magnitude;
    end
  end

endmodule
