// Diagonal unit: factors tile (k,k) into L(k,k) and W(k) = L(k,k)^-1
//
// The factor multiplier works through the tile one column a step: it scales column c by the pivot
// reciprocal, forms the exact column sums of column c+1 and the next pivot, and lends its
// multiplier to the reciprocal root. The inverse multiplier follows the same steps, forming row c
// of W and adding its products into the rows below. L goes back to the tile's own words once the
// last column is scaled, and W to slot 7 of the panel buffer once the inverse is complete and the
// buffer is free.
module diag_unit (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,

  // sequencer
  input  logic diag_start,
  input  logic [2:0] diag_step,
  input  logic diag_last,
  input  logic diag_w_allowed,
  output logic diag_busy,
  output logic diag_done,
  output logic diag_fail,
  output logic [2:0] diag_fail_column,
  output logic [7:0] diag_w_exp,

  // bank port 0
  output logic bank_req,
  output logic bank_we,
  output logic [8:0] bank_addr,
  output logic [3:0] bank_mask,
  output logic [127:0] bank_wdata,
  input  logic bank_gnt,
  input  logic bank_rvalid,
  input  logic [127:0] bank_rdata,

  // tile exponent
  input  logic [7:0] tile_exp,
  output logic exp_we,
  output logic [7:0] exp_wdata,

  // panel buffer port 0
  output logic panel_req,
  output logic panel_buffer,
  output logic [7:0] panel_addr,
  output logic [31:0] panel_wdata,
  input  logic panel_gnt
);

  localparam logic [1:0] DEST_PIVOT = 2'd0;
  localparam logic [1:0] DEST_SUM = 2'd1;
  localparam logic [1:0] DEST_HOLD = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE,
    FAIL
  } state_t;

  typedef enum logic [2:0] {
    C_PRE_PIVOT,
    C_PRE_HOLD,
    C_STEP,
    C_DRAIN,
    C_DONE
  } factor_phase_t;

  localparam logic [2:0] JOB_NONE = 3'd0;
  localparam logic [2:0] JOB_CHAIN = 3'd1;
  localparam logic [2:0] JOB_DIAG = 3'd2;
  localparam logic [2:0] JOB_PIVOT = 3'd3;
  localparam logic [2:0] JOB_ROWS = 3'd4;
  localparam logic [2:0] JOB_HOLD = 3'd5;

  typedef enum logic [2:0] {
    W_START,
    W_SCALE,
    W_UPDATE,
    W_DRAIN,
    W_DONE
  } inverse_phase_t;

  // Word address of column 0 of tile (k,k): 8 t with t = k (k + 3) / 2
  function automatic logic [8:0] base_of(input logic [2:0] k);
    case (k)
      3'd0: return 9'd0;
      3'd1: return 9'd16;
      3'd2: return 9'd40;
      3'd3: return 9'd72;
      3'd4: return 9'd112;
      3'd5: return 9'd160;
      3'd6: return 9'd216;
      default: return 9'd280;
    endcase
  endfunction

  state_t state;
  logic clear;
  logic failed;
  logic [2:0] fail_column;

  assign clear = (state != RUN);

  // Task parameters
  logic last_tile;
  logic signed [7:0] exponent;
  logic [8:0] base;
  logic odd;

  assign odd = exponent[0];

  logic task_clk;

  clock_gate u_task_gate (
    .clk         (core_clk),
    .enable      (state == IDLE && diag_start),
    .test_enable (test_mode),
    .gated_clk   (task_clk)
  );

  always_ff @(posedge task_clk) begin
    last_tile <= diag_last;
    exponent <= signed'(tile_exp);
    base <= base_of(diag_step);
  end

  // Tile load
  logic [3:0] read_count;
  logic [3:0] capture_count;
  logic loaded;
  logic reading;
  logic [14:0] magnitudes;
  logic [14:0] column_magnitudes;
  logic [4:0] widest_input;
  logic [4:0] spread_next;
  logic [4:0] spread;
  logic       shift_ready;
  logic [5:0] input_shift;

  assign loaded = capture_count[3];
  assign reading = (state == RUN) && !read_count[3];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_count <= '0;
      capture_count <= '0;
      magnitudes <= '0;
    end else if (state == IDLE) begin
      read_count <= '0;
      capture_count <= '0;
      magnitudes <= '0;
    end else begin
      if (reading && bank_gnt) begin
        read_count <= read_count + 4'd1;
      end
      if (bank_rvalid && !loaded) begin
        capture_count <= capture_count + 4'd1;
        magnitudes <= magnitudes | column_magnitudes;
      end
    end
  end

  // Lower entries of the arriving column, one's complement of the negative ones

  always_comb begin
    column_magnitudes = '0;
    for (int r = 0; r < 8; r++) begin
      if (r >= int'(capture_count[2:0])) begin
        column_magnitudes = column_magnitudes
                          | (bank_rdata[16*r +: 15] ^ {15{bank_rdata[16*r+15]}});
      end
    end
  end

  logic       input_found;
  logic [3:0] input_top;

  diag_leading #(.WIDTH(15)) u_input_leading (
    .value    (magnitudes),
    .found    (input_found),
    .position (input_top)
  );

  assign widest_input = input_found ? 5'(input_top) + 5'd2 : 5'd1;

  assign spread_next = {4'((6'd17 - 6'(widest_input) - 6'(odd)) >> 1), 1'b0};

  // The input shift is registered and so settles one cycle after the last column is in. Work
  // that uses it waits for shift_ready.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift_ready <= 1'b0;
    end else begin
      shift_ready <= (state != IDLE) && loaded;
    end
  end

  always_ff @(posedge core_clk) begin
    spread <= spread_next;
    input_shift <= 6'(odd) + 6'(spread_next);
  end

  // Exponent of the working tile, a2 = a << input_shift at 2^e2
  logic signed [8:0] working_exponent;
  logic signed [8:0] half_exponent;

  assign working_exponent = 9'(exponent) - signed'({3'b0, input_shift});
  assign half_exponent = working_exponent >>> 1;

  // Factor store: a(r,c) as loaded, then lambda(r,c)
  logic [27:0] factor_cell [8][8];
  logic [2:0]  product_index;
  logic [2:0]  product_row_a;
  logic [2:0]  product_row_b;
  logic [27:0] product_entry_a;
  logic [27:0] product_entry_b;
  logic [15:0] init_entry;
  logic [2:0]  inverse_factor_index;
  logic [2:0]  inverse_factor_row;
  logic [27:0] inverse_factor_entry;
  logic [27:0] product_column [8];

  // The two product operands share one column selection. The inverse reads only entries below
  // the diagonal and selects them by their packed address, which maps to fewer cells.
  function automatic logic [4:0] lower_address(input logic [2:0] row, input logic [2:0] column);
    return 5'((int'(row) * (int'(row) - 1)) / 2 + int'(column));
  endfunction

  logic [27:0] factor_lower [28];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      product_column[r] = '0;
      for (int c = 0; c <= r; c++) begin
        if (3'(c) == product_index) begin
          product_column[r] = factor_cell[r][c];
        end
      end
      for (int c = 0; c < r; c++) begin
        factor_lower[r * (r - 1) / 2 + c] = factor_cell[r][c];
      end
    end
  end

  assign product_entry_a = product_column[product_row_a];
  assign product_entry_b = product_column[product_row_b];
  assign inverse_factor_entry = factor_lower[lower_address(inverse_factor_row, inverse_factor_index)];

  logic        lambda_valid;
  logic [2:0]  lambda_row;
  logic [2:0]  lambda_column;
  logic [27:0] lambda_value;

  // Every entry has its own clock gate. The tile load ends before the first lambda is written,
  // so each row takes its data from one select on loaded, which also keeps the fanout of
  // lambda_value to one load a row.
  logic [27:0] factor_row_data [8];

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(lambda_valid && !loaded));

  for (genvar r = 0; r < 8; r++) begin : g_factor_row
    assign factor_row_data[r] = loaded ? lambda_value : 28'(signed'(bank_rdata[16*r +: 16]));

    for (genvar c = 0; c <= r; c++) begin : g_factor_column
      logic        write;
      logic        cell_clk;
      logic [27:0] entry;

      assign write = (bank_rvalid && !loaded && capture_count[2:0] == 3'(c) && state == RUN)
                     || (lambda_valid && lambda_row == 3'(r) && lambda_column == 3'(c));

      clock_gate u_cell_gate (
        .clk         (core_clk),
        .enable      (write),
        .test_enable (test_mode),
        .gated_clk   (cell_clk)
      );

      always_ff @(posedge cell_clk) begin
        entry <= factor_row_data[r];
      end

      assign factor_cell[r][c] = entry;
    end
  end

  // Inverse store: partial sums T(r,j), then W(r,j), as mantissa and exponent + 32
  logic [26:0] inverse_cell [8][8];
  logic [2:0]  inverse_index;
  logic [2:0]  inverse_row_x;
  logic [2:0]  inverse_row_y;
  logic [26:0] inverse_column [8];
  logic signed [19:0] inverse_mant_x;
  logic signed [19:0] inverse_mant_y;
  logic signed [9:0]  inverse_stored_x;
  logic signed [9:0]  inverse_exponent_x;
  logic signed [9:0]  inverse_exponent_y;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      inverse_column[r] = '0;
      for (int c = 0; c <= r; c++) begin
        if (3'(c) == inverse_index) begin
          inverse_column[r] = inverse_cell[r][c];
        end
      end
    end
  end

  assign inverse_mant_x = inverse_column[inverse_row_x][26:7];
  assign inverse_mant_y = inverse_column[inverse_row_y][26:7];
  assign inverse_stored_x = 10'(signed'(inverse_column[inverse_row_x][6:0]));
  assign inverse_exponent_x = inverse_stored_x - 10'sd32;
  assign inverse_exponent_y = 10'(signed'(inverse_column[inverse_row_y][6:0])) - 10'sd32;

  logic        result_valid;
  logic [2:0]  result_row;
  logic [2:0]  result_column;
  logic        result_final;
  logic signed [19:0] result_mant;
  logic signed [9:0]  result_exponent;
  logic        result_nonzero;

  // W(c,c) is the root itself, rounded to the inverse format and written as the step starts
  logic        diagonal_write;
  logic [2:0]  diagonal_index;
  logic [28:0] diagonal_sum;
  logic [19:0] diagonal_rounded;
  logic        diagonal_carry;
  logic signed [19:0] diagonal_mant;
  logic signed [9:0]  diagonal_exponent;
  logic [27:0] diagonal_root;
  logic signed [5:0] diagonal_half;

  diag_prefix_add #(.WIDTH(29)) u_diagonal_round (
    .a   (29'(diagonal_root)),
    .b   (29'd256),
    .sum (diagonal_sum)
  );

  assign diagonal_rounded = diagonal_sum[28:9];
  assign diagonal_carry = diagonal_rounded[19];
  assign diagonal_mant = diagonal_carry ? 20'sd262144 : diagonal_rounded;
  assign diagonal_exponent = -10'sd32 - 10'(diagonal_half) + (diagonal_carry ? 10'sd1 : 10'sd0);

  // Every entry has its own clock gate. Each row takes its own copy of the result, masked by
  // its row select, so that no result bit drives the entries of every row.
  for (genvar r = 0; r < 8; r++) begin : g_inverse_diagonal
    logic        diagonal_clk;
    logic [26:0] entry;

    clock_gate u_diagonal_gate (
      .clk         (core_clk),
      .enable      (diagonal_write && diagonal_index == 3'(r)),
      .test_enable (test_mode),
      .gated_clk   (diagonal_clk)
    );

    always_ff @(posedge diagonal_clk) begin
      entry <= {diagonal_mant, 7'(diagonal_exponent + 10'sd32)};
    end

    assign inverse_cell[r][r] = entry;
  end

  for (genvar r = 1; r < 8; r++) begin : g_inverse_row
    logic [26:0] row_data;

    assign row_data = {result_mant, 7'(result_exponent + 10'sd32)}
                      & {27{result_valid && result_row == 3'(r)}};

    for (genvar c = 0; c < r; c++) begin : g_inverse_column
      logic        cell_clk;
      logic [26:0] entry;

      clock_gate u_cell_gate (
        .clk         (core_clk),
        .enable      (result_valid && result_row == 3'(r) && result_column == 3'(c)),
        .test_enable (test_mode),
        .gated_clk   (cell_clk)
      );

      always_ff @(posedge cell_clk) begin
        entry <= row_data;
      end

      assign inverse_cell[r][c] = entry;
    end
  end

  // Pivot results, two steps deep: mantissa and half exponent from the factor side, root from
  // the inverse side
  logic [27:0] pivot_slot_mant [2];
  logic signed [5:0] pivot_slot_half [2];
  logic [27:0] root_slot [2];
  logic [3:0] root_count;

  // Factor issue register
  logic        factor_issue_valid;
  logic        factor_issue_term;
  logic signed [28:0] factor_issue_a;
  logic signed [28:0] factor_issue_b;
  logic        factor_issue_negate;
  logic [59:0] factor_issue_addend;
  logic        factor_issue_first;
  logic        factor_issue_last;
  logic [1:0]  factor_issue_dest;
  logic [2:0]  factor_issue_row;
  logic [2:0]  factor_issue_column;
  logic [4:0]  factor_issue_shift;
  logic        factor_issue_saturate;
  logic        factor_issue_zero;
  logic        factor_issue_residual;

  logic        sum_valid;
  logic [1:0]  sum_dest;
  logic [2:0]  sum_row;
  logic [2:0]  sum_column;
  logic        sum_positive;
  logic [28:0] sum_mant;
  logic signed [6:0] sum_exponent;
  logic [27:0] pivot_mant;
  logic signed [5:0] pivot_half;
  logic        residual_valid;
  logic [59:0] residual;
  logic        factor_busy;

  logic        square_valid;
  logic [27:0] square_mant;
  logic [23:0] square;
  logic [11:0] seed;
  logic        correction_valid;
  logic signed [28:0] correction;

  diag_factor u_factor (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .clear           (clear),
    .issue_valid     (factor_issue_valid),
    .issue_term      (factor_issue_term),
    .issue_a         (factor_issue_a),
    .issue_b         (factor_issue_b),
    .issue_negate    (factor_issue_negate),
    .issue_addend    (factor_issue_addend),
    .issue_first     (factor_issue_first),
    .issue_last      (factor_issue_last),
    .issue_dest      (factor_issue_dest),
    .issue_row       (factor_issue_row),
    .issue_column    (factor_issue_column),
    .issue_shift     (factor_issue_shift),
    .issue_saturate  (factor_issue_saturate),
    .issue_zero      (factor_issue_zero),
    .issue_residual  (factor_issue_residual),
    .lambda_valid    (lambda_valid),
    .lambda_row      (lambda_row),
    .lambda_column   (lambda_column),
    .lambda_value    (lambda_value),
    .sum_valid       (sum_valid),
    .sum_dest        (sum_dest),
    .sum_row         (sum_row),
    .sum_column      (sum_column),
    .sum_positive    (sum_positive),
    .sum_mant        (sum_mant),
    .sum_exponent    (sum_exponent),
    .pivot_mant      (pivot_mant),
    .pivot_half      (pivot_half),
    .residual_valid  (residual_valid),
    .residual        (residual),
    .busy            (factor_busy)
  );

  logic pivot_start;

  assign pivot_start = sum_valid && sum_dest == DEST_PIVOT && sum_positive && !failed;

  diag_root u_root (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .clear            (clear),
    .start            (pivot_start),
    .mant             (pivot_mant),
    .square_valid     (square_valid),
    .square_mant      (square_mant),
    .square           (square),
    .seed             (seed),
    .residual_valid   (residual_valid),
    .residual         (residual),
    .correction_valid (correction_valid),
    .correction       (correction)
  );

  // Inverse issue register
  logic        inverse_issue_valid;
  logic signed [28:0] inverse_issue_a;
  logic signed [19:0] inverse_issue_b;
  logic signed [9:0]  inverse_issue_exponent;
  logic        inverse_issue_partial_zero;
  logic signed [19:0] inverse_issue_partial_mant;
  logic signed [9:0]  inverse_issue_partial_exponent;
  logic [2:0]  inverse_issue_row;
  logic [2:0]  inverse_issue_column;
  logic        inverse_issue_final;
  logic        inverse_issue_root;
  logic        inverse_issue_negate;

  logic        root_valid;
  logic [27:0] root;
  logic [2:0]  check_row_first;
  logic [2:0]  check_column_first;
  logic [2:0]  check_row_second;
  logic [2:0]  check_column_second;
  logic        inverse_conflict;
  logic        inverse_draining;

  diag_inverse u_inverse (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .clear                  (clear),
    .issue_valid            (inverse_issue_valid),
    .issue_a                (inverse_issue_a),
    .issue_b                (inverse_issue_b),
    .issue_exponent         (inverse_issue_exponent),
    .issue_partial_zero     (inverse_issue_partial_zero),
    .issue_partial_mant     (inverse_issue_partial_mant),
    .issue_partial_exponent (inverse_issue_partial_exponent),
    .issue_row              (inverse_issue_row),
    .issue_column           (inverse_issue_column),
    .issue_final            (inverse_issue_final),
    .issue_root             (inverse_issue_root),
    .issue_negate           (inverse_issue_negate),
    .root_valid             (root_valid),
    .root                   (root),
    .result_valid           (result_valid),
    .result_row             (result_row),
    .result_column          (result_column),
    .result_final           (result_final),
    .result_mant            (result_mant),
    .result_exponent        (result_exponent),
    .result_nonzero         (result_nonzero),
    .check_row_first        (check_row_first),
    .check_column_first     (check_column_first),
    .check_row_second       (check_row_second),
    .check_column_second    (check_column_second),
    .conflict               (inverse_conflict),
    .draining               (inverse_draining)
  );

  // Pivot and root slots
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      root_count <= '0;
    end else if (clear) begin
      root_count <= '0;
    end else if (root_valid) begin
      root_count <= root_count + 4'd1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic        pivot_clk;
    logic        root_clk;
    logic [27:0] mant;
    logic signed [5:0] half;
    logic [27:0] root_entry;

    clock_gate u_pivot_gate (
      .clk         (core_clk),
      .enable      (pivot_start && sum_row[0] == 1'(k)),
      .test_enable (test_mode),
      .gated_clk   (pivot_clk)
    );

    always_ff @(posedge pivot_clk) begin
      mant <= pivot_mant;
      half <= pivot_half;
    end

    assign pivot_slot_mant[k] = mant;
    assign pivot_slot_half[k] = half;

    clock_gate u_root_gate (
      .clk         (core_clk),
      .enable      (root_valid && root_count[0] == 1'(k)),
      .test_enable (test_mode),
      .gated_clk   (root_clk)
    );

    always_ff @(posedge root_clk) begin
      root_entry <= root;
    end

    assign root_slot[k] = root_entry;
  end

  // L write state, declared here because the L read borrows the factor read port
  logic        l_active;
  logic [2:0]  l_column;
  logic [2:0]  l_pair;

  // W write state, declared here because the W read borrows the inverse read port
  logic [5:0]  w_index;

  // Inverse sequencer state, declared here because the factor job looks ahead at it
  inverse_phase_t inverse_phase;
  logic [2:0]  inverse_step;

  // Factor sequencer
  factor_phase_t factor_phase;
  logic [2:0] factor_step;
  logic [2:0] factor_row;
  logic [2:0] factor_term;
  logic [27:0] factor_root;
  logic signed [5:0] factor_half;
  logic [27:0] factor_pivot;

  // A slot is rewritten two steps later, after this step has ended, so it is read in place
  assign factor_root = root_slot[factor_step[0]];
  assign factor_pivot = pivot_slot_mant[factor_step[0]];
  assign factor_half = pivot_slot_half[factor_step[0]]
                     + ((factor_step == 3'd0) ? 6'(spread >> 1) : 6'sd0);
  logic [7:0] written;
  logic [7:0] written_before;
  logic       chain_pending;
  logic       diagonal_pending;
  logic       pivot_pending;
  logic       hold_pending;
  logic [3:0] next_row;
  logic [2:0] dot_kind;
  logic [2:0] job;
  logic [2:0] job_row;
  logic       chain_left;
  logic       diagonal_left;
  logic       pivot_left;
  logic       hold_left;
  logic       rows_left;
  logic       dot_left;
  logic       final_if_issued;
  logic       step_final;
  logic [7:0] written_next;
  logic [7:0] written_before_next;
  logic       step_advance;
  logic       chain_arrives;
  logic chain_valid;
  logic [27:0] chain_entry;
  logic held_valid;
  logic [28:0] held_mant;
  logic signed [6:0] held_exponent;
  logic [3:0] inverse_started;

  // Scaled sums wait here for the issue register, at most two at a time
  logic [1:0]  queue_count;
  logic [28:0] queue_front_mant;
  logic signed [6:0] queue_front_exponent;
  logic [2:0]  queue_front_row;
  logic [2:0]  queue_front_column;
  logic [28:0] queue_back_mant;
  logic signed [6:0] queue_back_exponent;
  logic [2:0]  queue_back_row;
  logic [2:0]  queue_back_column;
  logic [27:0] queue_root;
  logic signed [5:0] queue_half;
  logic        queue_push;
  logic        queue_pop;

  assign queue_push = sum_valid && sum_dest == DEST_SUM;

  // Sums end at most every other cycle and the root takes the issue register once a step, so
  // two places are enough
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   !(queue_push && !queue_pop && queue_count == 2'd2));

  // The root residual takes the issue register in the cycle its square is ready, and nothing
  // else issues then
  logic factor_free;

  assign factor_free = !square_valid;

  logic step_issued;

  // Operation offered to the issue register
  logic        step_op;
  logic        step_term;
  logic        step_first;
  logic        step_last;
  logic [1:0]  step_dest;
  logic [2:0]  step_row;
  logic        step_ready;
  logic        step_chain_operand;
  logic        step_zero_product;
  logic        step_scale_pivot;
  logic        step_early_init;
  logic [2:0]  term_count;
  logic        term_ready;

  // Work of a step. A sum that has started runs to its last term. Otherwise the next job is the
  // first of: the chain scale once the held sum is in, the pivot sum once the chain scale is
  // issued, the next row, the held sum once both of its column entries are written, the pivot
  // scale, and last any sum that will wait for an operand. Rows go before the held sum because
  // the inverse unit waits for them.
  function automatic logic [2:0] job_of(input logic active,
                                        input logic [2:0] kind,
                                        input logic chain,
                                        input logic held,
                                        input logic pivot,
                                        input logic chain_written,
                                        input logic late_step,
                                        input logic rows_done,
                                        input logic hold,
                                        input logic hold_written,
                                        input logic diagonal);
    if (!active) begin
      return JOB_NONE;
    end else if (kind != JOB_NONE) begin
      return kind;
    end else if (chain && held) begin
      return JOB_CHAIN;
    end else if (pivot && !chain && (chain_written || late_step)) begin
      return JOB_PIVOT;
    end else if (!rows_done) begin
      return JOB_ROWS;
    end else if (hold && hold_written) begin
      return JOB_HOLD;
    end else if (diagonal) begin
      return JOB_DIAG;
    end else if (pivot && !chain) begin
      return JOB_PIVOT;
    end else if (hold) begin
      return JOB_HOLD;
    end
    return JOB_NONE;
  endfunction

  // A step starts once its root is in and, after the first, the inverse has started the step before
  function automatic logic can_start(input logic [2:0] step,
                                     input logic [3:0] roots,
                                     input logic [3:0] started);
    return roots > 4'(step) && (step == 3'd0 || started >= 4'(step));
  endfunction

  assign job_row = (dot_kind == JOB_ROWS) ? factor_row : next_row[2:0];

  always_comb begin
    step_op = 1'b0;
    step_term = 1'b0;
    step_first = (factor_term == 3'd0);
    step_last = 1'b0;
    step_dest = DEST_SUM;
    step_row = job_row;
    step_ready = 1'b1;
    step_chain_operand = 1'b0;
    step_zero_product = 1'b0;
    step_scale_pivot = 1'b0;
    step_early_init = 1'b0;
    term_count = factor_step;
    product_index = factor_term;
    product_row_a = job_row;
    product_row_b = factor_step;

    case (job)
      JOB_PIVOT: begin
        product_row_a = factor_step + 3'd1;
        product_row_b = factor_step + 3'd1;
      end
      JOB_HOLD: begin
        product_row_a = factor_step + 3'd2;
        product_row_b = factor_step + 3'd1;
      end
      default: begin
      end
    endcase

    // A term on the current or the previous column waits for both of its entries
    term_ready = 1'b1;
    if (factor_term == factor_step) begin
      term_ready = written[product_row_a] && written[product_row_b];
    end else if (factor_step != 3'd0 && factor_term == factor_step - 3'd1) begin
      term_ready = written_before[product_row_a] && written_before[product_row_b];
    end

    if (factor_phase == C_PRE_PIVOT) begin
      step_op = capture_count != 4'd0;
      step_term = 1'b1;
      step_last = 1'b1;
      step_dest = DEST_PIVOT;
      step_row = 3'd0;
      step_zero_product = 1'b1;
      step_early_init = 1'b1;
    end else if (factor_phase == C_PRE_HOLD) begin
      step_op = shift_ready;
      step_term = 1'b1;
      step_last = 1'b1;
      step_dest = DEST_HOLD;
      step_row = 3'd1;
      step_zero_product = 1'b1;
    end else begin
      case (job)
        JOB_CHAIN: begin
          step_op = 1'b1;
          step_row = factor_step + 3'd1;
        end
        JOB_DIAG: begin
          step_op = 1'b1;
          step_row = factor_step;
          step_scale_pivot = 1'b1;
        end
        JOB_PIVOT: begin
          step_op = 1'b1;
          step_term = 1'b1;
          step_dest = DEST_PIVOT;
          step_row = factor_step + 3'd1;
          step_last = (factor_term == factor_step);
          step_chain_operand = step_last;
          step_ready = step_last ? chain_valid : term_ready;
        end
        JOB_ROWS: begin
          step_op = 1'b1;
          step_term = 1'b1;
          step_dest = DEST_SUM;
          term_count = (factor_step == 3'd0) ? 3'd1 : factor_step;
          step_last = (factor_term == term_count - 3'd1);
          step_zero_product = (factor_step == 3'd0);
          step_ready = step_zero_product || term_ready;
        end
        JOB_HOLD: begin
          step_op = 1'b1;
          step_term = 1'b1;
          step_dest = DEST_HOLD;
          step_row = factor_step + 3'd2;
          step_last = (factor_term == factor_step);
          step_ready = term_ready;
        end
        default: begin
        end
      endcase
    end

    // The factor sequencer is done during the L write, which takes over its product read port
    if (l_active) begin
      product_index = l_column;
      product_row_a = {l_pair[1:0], 1'b0};
      product_row_b = {l_pair[1:0], 1'b1};
    end
  end

  // Scale operands: rounding half as the addend, shift counted from 27
  function automatic logic signed [8:0] scale_shift(input logic signed [5:0] half,
                                                   input logic signed [6:0] mant_exponent,
                                                   input logic pivot);
    if (pivot) begin
      return 9'sd41 - 9'(half);
    end
    return 9'sd41 + 9'(half) - 9'(mant_exponent);
  endfunction

  logic signed [8:0] scale_full;
  logic        scale_from_queue;
  logic        issue_now;
  logic signed [28:0] scale_a;
  logic [2:0]  scale_row;

  assign scale_from_queue = (queue_count != 2'd0);

  // A queued sum may belong to the step before, whose root and half exponent are still in their
  // slots
  assign queue_root = root_slot[queue_front_column[0]];
  assign queue_half = pivot_slot_half[queue_front_column[0]]
                    + ((queue_front_column == 3'd0) ? 6'(spread >> 1) : 6'sd0);

  always_comb begin
    if (scale_from_queue) begin
      scale_full = scale_shift(queue_half, queue_front_exponent, 1'b0);
      scale_a = queue_front_mant;
      scale_row = queue_front_row;
    end else if (step_scale_pivot) begin
      scale_full = scale_shift(factor_half, 7'sd0, 1'b1);
      scale_a = {1'b0, factor_pivot};
      scale_row = step_row;
    end else begin
      scale_full = scale_shift(factor_half, held_exponent, 1'b0);
      scale_a = held_mant;
      scale_row = step_row;
    end
  end

  // Initial value of a sum, a(r,c) << (input shift + 38). The first pivot is formed before the
  // input shift is known and takes it later through its half exponent. A sum of step k starts
  // from a(r,k) with r > k+1 (rows), a(k+1,k+1) (pivot) or a(k+2,k+1) (held sum), so all three
  // are selected from registers and only the last choice waits for the job.
  logic [15:0] init_column [8];
  logic [15:0] init_pivot;
  logic [15:0] init_hold;
  logic [59:0] init_value;

  always_comb begin
    init_pivot = '0;
    init_hold = '0;
    for (int r = 0; r < 8; r++) begin
      init_column[r] = '0;
      for (int c = 0; c <= r - 2; c++) begin
        if (3'(c) == factor_step) begin
          init_column[r] = factor_cell[r][c][15:0];
        end
      end
    end
    for (int r = 1; r < 8; r++) begin
      if (3'(r) == factor_step + 3'd1) begin
        init_pivot = factor_cell[r][r][15:0];
      end
    end
    for (int r = 2; r < 8; r++) begin
      if (3'(r) == factor_step + 3'd2) begin
        init_hold = factor_cell[r][r-1][15:0];
      end
    end

    if (factor_phase == C_PRE_PIVOT) begin
      init_entry = factor_cell[0][0][15:0];
    end else if (factor_phase == C_PRE_HOLD) begin
      init_entry = factor_cell[1][0][15:0];
    end else if (job == JOB_PIVOT) begin
      init_entry = init_pivot;
    end else if (job == JOB_HOLD) begin
      init_entry = init_hold;
    end else begin
      init_entry = init_column[next_row[2:0]];
    end
  end

  assign init_value = 60'(signed'(init_entry)) << (6'd38 + (step_early_init ? 6'(odd) : input_shift));

  assign issue_now = factor_free && (scale_from_queue
                     || (step_op && step_ready && !failed));
  assign queue_pop = factor_free && scale_from_queue;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      factor_issue_valid <= 1'b0;
    end else if (clear) begin
      factor_issue_valid <= 1'b0;
    end else begin
      factor_issue_valid <= square_valid || issue_now;
    end
  end

  // A scale or the residual is a single product, so it goes in as the first term of a sum
  always_ff @(posedge core_clk) begin
    factor_issue_residual <= square_valid;
    if (square_valid) begin
      factor_issue_term <= 1'b0;
      factor_issue_a <= {1'b0, square_mant};
      factor_issue_b <= {5'b0, square};
      factor_issue_negate <= 1'b1;
      factor_issue_first <= 1'b1;
      factor_issue_last <= 1'b0;
      factor_issue_addend <= 60'd1 << 50;
    end else if (scale_from_queue || !step_term) begin
      factor_issue_term <= 1'b0;
      factor_issue_a <= scale_a;
      factor_issue_b <= {1'b0, scale_from_queue ? queue_root : factor_root};
      factor_issue_negate <= 1'b0;
      factor_issue_first <= 1'b1;
      factor_issue_last <= 1'b0;
      factor_issue_addend <= (scale_full >= 9'sd27 && scale_full <= 9'sd58)
                           ? 60'((61'd1 << scale_full[5:0]) >> 1) : '0;
    end else begin
      factor_issue_term <= 1'b1;
      factor_issue_a <= step_chain_operand ? 29'(signed'(chain_entry))
                                           : 29'(signed'(product_entry_a));
      factor_issue_b <= step_zero_product ? '0
                      : step_chain_operand ? 29'(signed'(chain_entry))
                                           : 29'(signed'(product_entry_b));
      factor_issue_negate <= 1'b1;
      factor_issue_first <= step_first;
      factor_issue_last <= step_last;
      factor_issue_addend <= step_first ? init_value : '0;
    end

    // Destination and scale controls, which the residual ignores
    if (scale_from_queue || !step_term) begin
      factor_issue_row <= scale_row;
      factor_issue_column <= scale_from_queue ? queue_front_column : factor_step;
      factor_issue_saturate <= (scale_full <= 9'sd26);
      factor_issue_zero <= (scale_full >= 9'sd59);
      factor_issue_shift <= 5'(scale_full - 9'sd27);
    end else begin
      factor_issue_dest <= step_dest;
      factor_issue_row <= step_row;
      factor_issue_column <= factor_step;
      factor_issue_saturate <= 1'b0;
      factor_issue_zero <= 1'b0;
      factor_issue_shift <= '0;
    end
  end

  // Job bookkeeping

  assign step_issued = issue_now && !scale_from_queue;

  // Jobs left after an issue in this cycle, so that a step ends with its last issue
  always_comb begin
    chain_left = chain_pending && job != JOB_CHAIN;
    diagonal_left = diagonal_pending && job != JOB_DIAG;
    pivot_left = pivot_pending && job != JOB_PIVOT;
    hold_left = hold_pending && job != JOB_HOLD;
    rows_left = !next_row[3] && !(job == JOB_ROWS && dot_kind == JOB_NONE && next_row[2:0] == 3'd7);
    dot_left = (dot_kind != JOB_NONE || step_term) && !step_last;
  end

  assign final_if_issued = factor_phase == C_STEP
                           && !chain_left && !diagonal_left && !pivot_left && !hold_left && !rows_left
                           && !dot_left;
  assign step_final = step_issued && final_if_issued;
  assign step_advance = step_final && factor_step != 3'd7;

  always_comb begin
    written_next = written;
    written_before_next = written_before;
    if (lambda_valid && lambda_column == factor_step) begin
      written_next[lambda_row] = 1'b1;
    end
    if (lambda_valid && lambda_column == factor_step - 3'd1) begin
      written_before_next[lambda_row] = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      factor_phase <= C_PRE_PIVOT;
      factor_step <= '0;
      factor_row <= '0;
      factor_term <= '0;
      written <= '0;
      written_before <= '0;
      chain_valid <= 1'b0;
      dot_kind <= JOB_NONE;
      chain_pending <= 1'b0;
      diagonal_pending <= 1'b0;
      pivot_pending <= 1'b0;
      hold_pending <= 1'b0;
      next_row <= '0;
    end else if (clear) begin
      factor_phase <= C_PRE_PIVOT;
      factor_step <= '0;
      factor_row <= '0;
      factor_term <= '0;
      written <= '0;
      written_before <= '0;
      chain_valid <= 1'b0;
      dot_kind <= JOB_NONE;
      chain_pending <= 1'b0;
      diagonal_pending <= 1'b0;
      pivot_pending <= 1'b0;
      hold_pending <= 1'b0;
      next_row <= '0;
    end else begin
      if (step_advance) begin
        written <= '0;
        written_before <= written_next;
        chain_valid <= 1'b0;
      end else begin
        written <= written_next;
        written_before <= written_before_next;
        if (chain_arrives) begin
          chain_valid <= 1'b1;
        end
      end

      if (step_issued && step_term) begin
        factor_term <= step_last ? 3'd0 : factor_term + 3'd1;
      end

      case (factor_phase)
        C_PRE_PIVOT: begin
          if (step_issued) begin
            factor_phase <= C_PRE_HOLD;
          end
        end
        C_PRE_HOLD: begin
          if (step_issued) begin
            factor_phase <= C_STEP;
          end
        end
        C_STEP: begin
          if (step_issued) begin
            case (job)
              JOB_CHAIN: chain_pending <= 1'b0;
              JOB_DIAG: diagonal_pending <= 1'b0;
              default: begin
              end
            endcase
            if (step_term && dot_kind == JOB_NONE) begin
              dot_kind <= job;
              case (job)
                JOB_PIVOT: pivot_pending <= 1'b0;
                JOB_HOLD: hold_pending <= 1'b0;
                JOB_ROWS: begin
                  factor_row <= next_row[2:0];
                  next_row <= next_row + 4'd1;
                end
                default: begin
                end
              endcase
            end
            if (step_term && step_last) begin
              dot_kind <= JOB_NONE;
            end
          end
          if (step_final) begin
            if (factor_step == 3'd7) begin
              factor_phase <= C_DRAIN;
            end else begin
              factor_step <= factor_step + 3'd1;
              chain_pending <= (factor_step != 3'd6);
              diagonal_pending <= 1'b1;
              pivot_pending <= (factor_step != 3'd6);
              hold_pending <= (factor_step <= 3'd4);
              next_row <= (factor_step <= 3'd4) ? 4'(factor_step) + 4'd3 : 4'd8;
            end
          end
        end
        C_DRAIN: begin
          if (!factor_busy && queue_count == 2'd0 && !queue_push) begin
            factor_phase <= C_DONE;
          end
        end
        default: begin
        end
      endcase

      // The first step's work is set when the preamble ends
      if (factor_phase == C_PRE_HOLD && step_issued) begin
        chain_pending <= 1'b1;
        diagonal_pending <= 1'b1;
        pivot_pending <= 1'b1;
        hold_pending <= 1'b1;
        next_row <= 4'd2;
      end
    end
  end

  // The job is registered, so that the operand selects start from flops. Its next value is formed
  // from the state that the sequencer registers take at this edge, once without a step issue and
  // once with one, and step_issued picks between the two last. A change to the sequencer's next
  // state above must be made here as well.
  logic [3:0] roots_next;
  logic [3:0] started_next;
  logic       held_arrives;
  logic [2:0] job_idle;
  logic [2:0] job_issued;
  logic       issued_active;
  logic [2:0] issued_kind;
  logic       issued_chain;
  logic       issued_diagonal;
  logic       issued_pivot;
  logic       issued_hold;
  logic [3:0] issued_row;
  logic       issued_chain_written;
  logic       issued_hold_written;
  logic       issued_late;
  logic       dot_begins;

  assign roots_next = root_count + (root_valid ? 4'd1 : 4'd0);
  assign started_next = (inverse_phase == W_START && diagonal_write) ? 4'(inverse_step) + 4'd1
                                                                     : inverse_started;
  assign held_arrives = sum_valid && sum_dest == DEST_HOLD;
  assign chain_arrives = lambda_valid && lambda_column == factor_step
                         && lambda_row == factor_step + 3'd1;

  assign job_idle = job_of(factor_phase == C_STEP && can_start(factor_step, roots_next, started_next),
                           dot_kind, chain_pending, held_valid || held_arrives, pivot_pending,
                           chain_valid || chain_arrives, factor_step >= 3'd3, next_row[3],
                           hold_pending,
                           written_next[factor_step + 3'd1] && written_next[factor_step + 3'd2],
                           diagonal_pending);

  // Sequencer state after a step issue
  assign dot_begins = step_term && dot_kind == JOB_NONE;

  always_comb begin
    issued_active = (factor_phase == C_STEP || factor_phase == C_PRE_HOLD)
                    && can_start(factor_step, roots_next, started_next);
    issued_kind = dot_kind;
    if (factor_phase == C_STEP && step_term) begin
      issued_kind = step_last ? JOB_NONE : (dot_kind == JOB_NONE) ? job : dot_kind;
    end
    issued_chain = chain_pending && job != JOB_CHAIN;
    issued_diagonal = diagonal_pending && job != JOB_DIAG;
    issued_pivot = pivot_pending && !(dot_begins && job == JOB_PIVOT);
    issued_hold = hold_pending && !(dot_begins && job == JOB_HOLD);
    issued_row = (dot_begins && job == JOB_ROWS) ? next_row + 4'd1 : next_row;
    issued_chain_written = chain_valid || chain_arrives;
    issued_hold_written = written_next[factor_step + 3'd1] && written_next[factor_step + 3'd2];
    issued_late = factor_step >= 3'd3;

    if (factor_phase == C_PRE_HOLD) begin
      issued_chain = 1'b1;
      issued_diagonal = 1'b1;
      issued_pivot = 1'b1;
      issued_hold = 1'b1;
      issued_row = 4'd2;
    end

    if (final_if_issued) begin
      if (factor_step == 3'd7) begin
        issued_active = 1'b0;
      end else begin
        issued_active = can_start(factor_step + 3'd1, roots_next, started_next);
        issued_chain = (factor_step != 3'd6);
        issued_diagonal = 1'b1;
        issued_pivot = (factor_step != 3'd6);
        issued_hold = (factor_step <= 3'd4);
        issued_row = (factor_step <= 3'd4) ? 4'(factor_step) + 4'd3 : 4'd8;
        issued_chain_written = 1'b0;
        issued_hold_written = 1'b0;
        issued_late = factor_step >= 3'd2;
      end
    end
  end

  assign job_issued = job_of(issued_active, issued_kind, issued_chain,
                             held_arrives || (held_valid && job != JOB_CHAIN), issued_pivot,
                             issued_chain_written, issued_late, issued_row[3], issued_hold,
                             issued_hold_written, issued_diagonal);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job <= JOB_NONE;
    end else if (clear) begin
      job <= JOB_NONE;
    end else begin
      job <= step_issued ? job_issued : job_idle;
    end
  end

  // Simulation check of the registered job against its priority rules on the current state. It
  // stops the simulation because Verilator runs the bench without assertions.
`ifndef SYNTHESIS
  logic [2:0] job_rule;

  always_comb begin
    job_rule = JOB_NONE;
    if (factor_phase == C_STEP && root_count > 4'(factor_step)
        && (factor_step == 3'd0 || inverse_started >= 4'(factor_step))) begin
      if (dot_kind != JOB_NONE) begin
        job_rule = dot_kind;
      end else if (chain_pending && held_valid) begin
        job_rule = JOB_CHAIN;
      end else if (pivot_pending && !chain_pending && (chain_valid || factor_step >= 3'd3)) begin
        job_rule = JOB_PIVOT;
      end else if (!next_row[3]) begin
        job_rule = JOB_ROWS;
      end else if (hold_pending && written[factor_step + 3'd1] && written[factor_step + 3'd2]) begin
        job_rule = JOB_HOLD;
      end else if (diagonal_pending) begin
        job_rule = JOB_DIAG;
      end else if (pivot_pending && !chain_pending) begin
        job_rule = JOB_PIVOT;
      end else if (hold_pending) begin
        job_rule = JOB_HOLD;
      end
    end
  end

  // The check starts after a clock edge has seen the reset: before the first reset the registers,
  // and the synchronized reset itself, hold whatever the simulation started them with.
  logic job_check_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      job_check_armed <= 1'b1;
    end
    if (core_rst_n && job_check_armed && job != job_rule) begin
      $fatal(1, "diag_unit job %0d where the priority rules give %0d", job, job_rule);
    end
  end
`endif

  logic chain_clk;

  clock_gate u_chain_gate (
    .clk         (core_clk),
    .enable      (chain_arrives),
    .test_enable (test_mode),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_entry <= lambda_value;
  end

  // Held sum for the next chain scale
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
    end else if (clear) begin
      held_valid <= 1'b0;
    end else if (sum_valid && sum_dest == DEST_HOLD) begin
      held_valid <= 1'b1;
    end else if (step_issued && job == JOB_CHAIN) begin
      held_valid <= 1'b0;
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (sum_valid && sum_dest == DEST_HOLD),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_mant <= sum_mant;
    held_exponent <= sum_exponent;
  end

  // Scale queue
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count <= '0;
    end else if (clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + (queue_push ? 2'd1 : 2'd0) - (queue_pop ? 2'd1 : 2'd0);
    end
  end

  // A push goes to the front place when it is empty or emptied in the same cycle, else behind it
  logic queue_front_push;
  logic queue_front_clk;
  logic queue_back_clk;

  assign queue_front_push = queue_push && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop));

  clock_gate u_queue_front_gate (
    .clk         (core_clk),
    .enable      (queue_pop || queue_front_push),
    .test_enable (test_mode),
    .gated_clk   (queue_front_clk)
  );

  always_ff @(posedge queue_front_clk) begin
    if (queue_front_push) begin
      queue_front_mant <= sum_mant;
      queue_front_exponent <= sum_exponent;
      queue_front_row <= sum_row;
      queue_front_column <= sum_column;
    end else begin
      queue_front_mant <= queue_back_mant;
      queue_front_exponent <= queue_back_exponent;
      queue_front_row <= queue_back_row;
      queue_front_column <= queue_back_column;
    end
  end

  clock_gate u_queue_back_gate (
    .clk         (core_clk),
    .enable      (queue_push && !queue_front_push),
    .test_enable (test_mode),
    .gated_clk   (queue_back_clk)
  );

  always_ff @(posedge queue_back_clk) begin
    queue_back_mant <= sum_mant;
    queue_back_exponent <= sum_exponent;
    queue_back_row <= sum_row;
    queue_back_column <= sum_column;
  end

  // Failed pivot
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      failed <= 1'b0;
      fail_column <= '0;
    end else if (clear) begin
      failed <= 1'b0;
    end else if (sum_valid && sum_dest == DEST_PIVOT && !sum_positive && !failed) begin
      failed <= 1'b1;
      fail_column <= sum_row;
    end
  end

  // Largest factor entry, for the L tile shift
  logic [26:0] factor_magnitudes;

  logic magnitude_clk;

  clock_gate u_magnitude_gate (
    .clk         (core_clk),
    .enable      (state == IDLE || lambda_valid),
    .test_enable (test_mode),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    if (state == IDLE) begin
      factor_magnitudes <= '0;
    end else begin
      factor_magnitudes <= factor_magnitudes | (lambda_value[26:0] ^ {27{lambda_value[27]}});
    end
  end

  // Inverse sequencer: row c of W is scaled first, then its products go into the rows below in
  // the order the factor entries arrive, each row starting at the diagonal column so that the new
  // row has time to be written
  logic [2:0] inverse_row;
  logic [2:0] inverse_term;
  logic [27:0] inverse_root;
  logic signed [5:0] inverse_half;
  logic [27:0] scale_root;
  logic signed [5:0] scale_half;

  // The first scale of a step goes in the cycle of the step start, from the slots
  assign scale_root = (inverse_phase == W_START) ? diagonal_root : inverse_root;
  assign scale_half = (inverse_phase == W_START) ? diagonal_half : inverse_half;

  // The exponent offset of a scale is summed from registers, so only one add follows the cell read
  logic signed [9:0] scale_offset;

  assign scale_offset = 10'sd73 + 10'(scale_half);

  logic inverse_free;
  logic inverse_op;
  logic inverse_ready;
  logic inverse_issue_now;
  logic lambda_ready;

  // The root correction takes the issue register in the cycle it is ready, and nothing else
  // issues then
  assign inverse_free = !correction_valid;
  assign lambda_ready = (4'(factor_step) > 4'(inverse_step) + 4'd1)
                        || (factor_step == inverse_step + 3'd1 && written_before[inverse_row])
                        || (factor_step == inverse_step && written[inverse_row]);

  // Cells that the candidate operation reads
  assign check_row_first = inverse_step;
  assign check_column_first = inverse_term;
  assign check_row_second = (inverse_phase == W_UPDATE) ? inverse_row : inverse_step;
  assign check_column_second = inverse_term;

  always_comb begin
    inverse_op = 1'b0;
    inverse_ready = 1'b1;
    inverse_index = inverse_term;
    inverse_row_x = inverse_step;
    inverse_row_y = inverse_row;
    inverse_factor_index = inverse_step;
    inverse_factor_row = inverse_row;
    case (inverse_phase)
      W_START: begin
        inverse_op = diagonal_write && inverse_step != 3'd0;
      end
      W_SCALE: begin
        inverse_op = 1'b1;
      end
      W_UPDATE: begin
        inverse_op = 1'b1;
        inverse_ready = lambda_ready;
      end
      default: begin
      end
    endcase
    if (inverse_issue_valid && !inverse_issue_root
        && ((inverse_issue_row == check_row_first && inverse_issue_column == check_column_first)
            || (inverse_issue_row == check_row_second
                && inverse_issue_column == check_column_second))) begin
      inverse_ready = 1'b0;
    end
    if (inverse_conflict) begin
      inverse_ready = 1'b0;
    end

    // The inverse sequencer is done during the W write, which takes over its read port
    if (inverse_phase == W_DONE) begin
      inverse_index = w_index[4:2];
      inverse_row_x = {w_index[1:0], 1'b0};
      inverse_row_y = {w_index[1:0], 1'b1};
    end
  end

  assign inverse_issue_now = inverse_free && inverse_op && inverse_ready && !failed;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inverse_issue_valid <= 1'b0;
    end else if (clear) begin
      inverse_issue_valid <= 1'b0;
    end else begin
      inverse_issue_valid <= correction_valid || inverse_issue_now;
    end
  end

  always_ff @(posedge core_clk) begin
    inverse_issue_root <= correction_valid;
    inverse_issue_negate <= !correction_valid && (inverse_phase == W_START || inverse_phase == W_SCALE);
    case (inverse_phase)
      W_START, W_SCALE: begin
        inverse_issue_a <= {1'b0, scale_root};
        inverse_issue_b <= inverse_mant_x;
        inverse_issue_exponent <= inverse_stored_x - scale_offset;
        inverse_issue_partial_zero <= 1'b1;
        inverse_issue_row <= inverse_step;
        inverse_issue_column <= inverse_term;
      end
      default: begin
        inverse_issue_a <= 29'(signed'(inverse_factor_entry));
        inverse_issue_b <= inverse_mant_x;
        inverse_issue_exponent <= inverse_exponent_x;
        inverse_issue_partial_zero <= (inverse_term == inverse_step) || (inverse_mant_y == '0);
        inverse_issue_row <= inverse_row;
        inverse_issue_column <= inverse_term;
      end
    endcase
    inverse_issue_final <= (inverse_phase != W_UPDATE);
    if (inverse_phase == W_UPDATE && inverse_term != inverse_step) begin
      inverse_issue_partial_mant <= inverse_mant_y;
      inverse_issue_partial_exponent <= inverse_exponent_y;
    end else begin
      inverse_issue_partial_mant <= '0;
      inverse_issue_partial_exponent <= '0;
    end

    // Only the operands of the root correction matter, the other fields are ignored
    if (correction_valid) begin
      inverse_issue_a <= correction;
      inverse_issue_b <= {8'b0, seed};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inverse_phase <= W_START;
      inverse_step <= '0;
      inverse_row <= '0;
      inverse_term <= '0;
      inverse_started <= '0;
    end else if (clear) begin
      inverse_phase <= W_START;
      inverse_step <= '0;
      inverse_row <= '0;
      inverse_term <= '0;
      inverse_started <= '0;
    end else begin
      case (inverse_phase)
        W_START: begin
          if (diagonal_write) begin
            inverse_started <= 4'(inverse_step) + 4'd1;
            inverse_row <= inverse_step + 3'd1;
            if (inverse_step == 3'd0) begin
              inverse_term <= inverse_step;
              inverse_phase <= W_UPDATE;
            end else if (!inverse_issue_now) begin
              inverse_term <= '0;
              inverse_phase <= W_SCALE;
            end else if (inverse_step == 3'd1) begin
              inverse_term <= inverse_step;
              inverse_phase <= W_UPDATE;
            end else begin
              inverse_term <= 3'd1;
              inverse_phase <= W_SCALE;
            end
          end
        end
        W_SCALE: begin
          if (inverse_issue_now) begin
            if (inverse_term == inverse_step - 3'd1) begin
              inverse_term <= inverse_step;
              if (inverse_step == 3'd7) begin
                inverse_phase <= W_DRAIN;
              end else begin
                inverse_phase <= W_UPDATE;
              end
            end else begin
              inverse_term <= inverse_term + 3'd1;
            end
          end
        end
        W_UPDATE: begin
          if (inverse_issue_now) begin
            if (inverse_term == inverse_step - 3'd1 || inverse_step == 3'd0) begin
              inverse_term <= inverse_step;
              if (inverse_row == 3'd7) begin
                inverse_term <= '0;
                inverse_step <= inverse_step + 3'd1;
                inverse_phase <= W_START;
              end else begin
                inverse_row <= inverse_row + 3'd1;
              end
            end else if (inverse_term == inverse_step) begin
              inverse_term <= '0;
            end else begin
              inverse_term <= inverse_term + 3'd1;
            end
          end
        end
        W_DRAIN: begin
          if (!inverse_issue_valid && !inverse_draining) begin
            inverse_phase <= W_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The first root is formed before the input shift is known, which its step takes from the
  // whole loaded tile
  assign diagonal_write = (inverse_phase == W_START) && root_count > 4'(inverse_step) && !failed
                          && !clear && shift_ready;
  assign diagonal_index = inverse_step;
  assign diagonal_root = root_slot[inverse_step[0]];
  assign diagonal_half = pivot_slot_half[inverse_step[0]]
                       + ((inverse_step == 3'd0) ? 6'(spread >> 1) : 6'sd0);

  logic inverse_root_clk;

  clock_gate u_inverse_root_gate (
    .clk         (core_clk),
    .enable      (inverse_phase == W_START && root_count > 4'(inverse_step)),
    .test_enable (test_mode),
    .gated_clk   (inverse_root_clk)
  );

  always_ff @(posedge inverse_root_clk) begin
    inverse_root <= root_slot[inverse_step[0]];
    inverse_half <= pivot_slot_half[inverse_step[0]]
                  + ((inverse_step == 3'd0) ? 6'(spread >> 1) : 6'sd0);
  end

  // Largest exponent of W for the tile exponent, partial sums excluded. The candidates are
  // registered first, so inverse_top follows a write by two cycles.
  logic signed [9:0] inverse_top;
  logic        top_result_valid;
  logic signed [9:0] top_result;
  logic        top_diagonal_valid;
  logic signed [9:0] top_diagonal;
  logic signed [9:0] result_top;

  always_ff @(posedge core_clk) begin
    top_result_valid <= result_valid && result_final && result_nonzero;
    top_result <= result_exponent;
    top_diagonal_valid <= diagonal_write;
    top_diagonal <= diagonal_exponent;
  end

  assign result_top = (top_result_valid && top_result > inverse_top) ? top_result : inverse_top;

  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      inverse_top <= -10'sd128;
    end else if (top_diagonal_valid && top_diagonal > result_top) begin
      inverse_top <= top_diagonal;
    end else begin
      inverse_top <= result_top;
    end
  end


  // L write: two rows a cycle into the port word, then one grant per word
  logic        l_writing;
  logic        l_written;
  logic        l_assembled;
  logic        l_fetched;
  logic [1:0]  l_fetched_pair;
  logic signed [28:0] l_window [2];
  logic [3:0]  l_window_shift;
  logic [4:0]  l_widest;
  logic [3:0]  l_shift;
  logic signed [8:0] l_exponent;

  logic       l_found;
  logic [4:0] l_top;

  diag_leading #(.WIDTH(27)) u_factor_leading (
    .value    (factor_magnitudes),
    .found    (l_found),
    .position (l_top)
  );

  assign l_widest = l_found ? l_top + 5'd2 : 5'd1;

  // Every entry is in once the factor side reaches C_DONE, a cycle after the last one, so the
  // L write can use a registered shift
  always_ff @(posedge core_clk) begin
    l_shift <= 4'(l_widest - 5'd16);
  end

  assign l_exponent = 9'(half_exponent) - 9'sd19 + 9'(l_shift);
  assign l_active = (factor_phase == C_DONE) && !failed && !l_written;

  // A word is requested while its last pair is rounded, and the next word's first pair is read in
  // the cycle of its grant, so a word takes five cycles
  logic l_fetch;
  logic l_request;
  logic [2:0] l_write_column;
  logic [2:0] l_fetched_column;
  logic [15:0] l_rounded [2];

  assign l_fetch = l_active && !l_pair[2] && !l_assembled && (!l_writing || bank_gnt);
  assign l_request = l_pair[2] && l_fetched && !l_assembled;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      l_writing <= 1'b0;
      l_written <= 1'b0;
      l_assembled <= 1'b0;
      l_column <= '0;
      l_pair <= '0;
      l_fetched <= 1'b0;
    end else if (state == IDLE) begin
      l_writing <= 1'b0;
      l_written <= 1'b0;
      l_assembled <= 1'b0;
      l_column <= '0;
      l_pair <= '0;
      l_fetched <= 1'b0;
    end else begin
      l_fetched <= l_fetch;
      if (l_fetch) begin
        l_pair <= l_pair + 3'd1;
      end
      if (l_request) begin
        l_pair <= '0;
        l_column <= l_column + 3'd1;
        l_assembled <= (l_column == 3'd7);
      end
      if (l_request) begin
        l_writing <= 1'b1;
      end else if (l_writing && bank_gnt) begin
        l_writing <= 1'b0;
        if (l_write_column == 3'd7) begin
          l_written <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (l_request) begin
      l_write_column <= l_column;
    end
  end

  logic l_fetch_clk;

  clock_gate u_l_fetch_gate (
    .clk         (core_clk),
    .enable      (l_fetch),
    .test_enable (test_mode),
    .gated_clk   (l_fetch_clk)
  );

  // The pair is held as read and shifted on its way to rounding, so that the shift is not on the
  // product read port's path
  always_ff @(posedge l_fetch_clk) begin
    l_window[0] <= signed'({product_entry_a, 1'b0});
    l_window[1] <= signed'({product_entry_b, 1'b0});
    l_window_shift <= l_shift;
    l_fetched_pair <= l_pair[1:0];
    l_fetched_column <= l_column;
  end

  // One gate per pair of the port word
  for (genvar p = 0; p < 4; p++) begin : g_l_word
    logic        pair_clk;
    logic [31:0] word;

    clock_gate u_pair_gate (
      .clk         (core_clk),
      .enable      (l_fetched && l_fetched_pair == 2'(p)),
      .test_enable (test_mode),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      word <= {l_rounded[1], l_rounded[0]};
    end

    assign bank_wdata[32*p +: 32] = word;
  end

  for (genvar p = 0; p < 2; p++) begin : g_l_format
    logic [17:0] incremented;
    logic signed [17:0] rounded;
    logic        keep;

    logic signed [17:0] window;

    assign window = 18'(l_window[p] >>> l_window_shift);

    diag_prefix_add #(.WIDTH(18)) u_round (
      .a   (window),
      .b   (18'd1),
      .sum (incremented)
    );

    assign rounded = signed'(incremented) >>> 1;
    assign keep = {l_fetched_pair, 1'(p)} >= l_fetched_column;
    assign l_rounded[p] = !keep ? 16'h0000 : (rounded > 18'sd32767) ? 16'h7fff : rounded[15:0];
  end

  // W write: one word ahead of the port register
  logic        w_started;
  logic        w_written;
  logic        w_fetch;
  logic        w_fetched;
  logic [4:0]  w_fetched_index;
  logic signed [19:0] w_mant [2];
  logic [4:0]  w_shift [2];
  logic        w_keep [2];
  logic        w_word_free;
  logic signed [9:0] w_top;
  logic [31:0] w_word;

  // W is fetched from W_DONE on, when inverse_top has taken the last result, so the shift of
  // each entry is found as it is fetched
  assign w_top = inverse_top + 10'sd4;

  function automatic logic [4:0] w_shift_of(input logic signed [9:0] top,
                                            input logic signed [9:0] exponent);
    logic signed [10:0] gap;
    gap = 11'(top) - 11'(exponent);
    return ((gap > 11'sd20) ? 5'd20 : 5'(gap)) - 5'd1;
  endfunction

  assign w_word_free = !panel_req || panel_gnt;
  assign w_fetch = (inverse_phase == W_DONE) && !failed && !last_tile
                   && (w_started || diag_w_allowed) && !w_index[5]
                   && (!w_fetched || w_word_free);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      w_index <= '0;
      w_started <= 1'b0;
      w_fetched <= 1'b0;
    end else if (state == IDLE) begin
      w_index <= '0;
      w_started <= 1'b0;
      w_fetched <= 1'b0;
    end else if (w_fetch) begin
      w_index <= w_index + 6'd1;
      w_started <= 1'b1;
      w_fetched <= 1'b1;
    end else if (w_word_free) begin
      w_fetched <= 1'b0;
    end
  end

  logic w_fetch_clk;

  clock_gate u_w_fetch_gate (
    .clk         (core_clk),
    .enable      (w_fetch),
    .test_enable (test_mode),
    .gated_clk   (w_fetch_clk)
  );

  always_ff @(posedge w_fetch_clk) begin
    w_fetched_index <= w_index[4:0];
    w_mant[0] <= inverse_mant_x;
    w_mant[1] <= inverse_mant_y;
    w_shift[0] <= w_shift_of(w_top, inverse_exponent_x);
    w_shift[1] <= w_shift_of(w_top, inverse_exponent_y);
    w_keep[0] <= {w_index[1:0], 1'b0} >= w_index[4:2];
    w_keep[1] <= {w_index[1:0], 1'b1} >= w_index[4:2];
  end

  for (genvar p = 0; p < 2; p++) begin : g_w_format
    logic signed [17:0] window;
    logic [17:0] incremented;
    logic signed [17:0] rounded;

    assign window = 18'(w_mant[p] >>> w_shift[p]);

    diag_prefix_add #(.WIDTH(18)) u_round (
      .a   (window),
      .b   (18'd1),
      .sum (incremented)
    );

    assign rounded = signed'(incremented) >>> 1;
    assign w_word[16*p +: 16] = (!w_keep[p] || w_mant[p] == '0) ? 16'h0000
                              : (rounded > 18'sd32767) ? 16'h7fff : rounded[15:0];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      w_written <= 1'b0;
    end else if (state == IDLE) begin
      w_written <= 1'b0;
    end else if (panel_req && panel_gnt && panel_addr == 8'd255) begin
      w_written <= 1'b1;
    end
  end

  // Port sequencing
  logic signed [10:0] w_exp_full;
  logic l_done_now;
  logic w_done_now;

  assign l_done_now = l_written || (l_writing && bank_gnt && l_write_column == 3'd7);
  assign w_done_now = w_written || (panel_req && panel_gnt && panel_addr == 8'd255);

  always_ff @(posedge core_clk) begin
    w_exp_full <= 11'(inverse_top) + 11'sd23 - 11'(half_exponent);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      bank_req <= 1'b0;
      bank_we <= 1'b0;
      panel_req <= 1'b0;
      exp_we <= 1'b0;
      diag_done <= 1'b0;
      diag_fail <= 1'b0;
    end else begin
      exp_we <= 1'b0;
      diag_done <= 1'b0;
      diag_fail <= 1'b0;
      case (state)
        IDLE: begin
          if (diag_start) begin
            state <= RUN;
            bank_req <= 1'b1;
            bank_we <= 1'b0;
          end
        end
        RUN: begin
          if (reading && bank_gnt && read_count == 4'd7) begin
            bank_req <= 1'b0;
          end
          if (l_request) begin
            bank_req <= 1'b1;
            bank_we <= 1'b1;
          end else if (l_writing && bank_gnt) begin
            bank_req <= 1'b0;
            bank_we <= 1'b0;
          end
          if (l_writing && bank_gnt && l_write_column == 3'd7) begin
            exp_we <= 1'b1;
          end
          if (w_word_free) begin
            panel_req <= w_fetched;
          end
          if (failed && loaded) begin
            state <= FAIL;
            diag_fail <= 1'b1;
            bank_req <= 1'b0;
          end else if (l_done_now && (last_tile || w_done_now)) begin
            state <= DONE;
            diag_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Port addresses and results, known after reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_addr <= '0;
      panel_buffer <= 1'b0;
      panel_addr <= '0;
      exp_wdata <= '0;
      diag_w_exp <= '0;
      diag_fail_column <= '0;
    end else begin
      if (state == IDLE && diag_start) begin
        bank_addr <= base_of(diag_step);
        panel_buffer <= diag_step[0];
      end else if (reading && bank_gnt) begin
        bank_addr <= bank_addr + 9'd1;
      end else if (l_request) begin
        bank_addr <= base + 9'(l_column);
      end

      if (w_word_free && w_fetched) begin
        panel_addr <= 8'd224 + 8'(w_fetched_index);
      end

      if (l_writing && bank_gnt && l_write_column == 3'd7) begin
        exp_wdata <= (l_exponent > 9'sd127) ? 8'sd127
                   : (l_exponent < -9'sd127) ? -8'sd127 : l_exponent[7:0];
      end

      if (panel_req && panel_gnt && panel_addr == 8'd255) begin
        diag_w_exp <= (w_exp_full > 11'sd127) ? 8'sd127
                    : (w_exp_full < -11'sd127) ? -8'sd127 : w_exp_full[7:0];
      end

      if (failed && loaded && state == RUN) begin
        diag_fail_column <= fail_column;
      end
    end
  end

  logic w_word_clk;

  clock_gate u_w_word_gate (
    .clk         (core_clk),
    .enable      (w_word_free && w_fetched),
    .test_enable (test_mode),
    .gated_clk   (w_word_clk)
  );

  always_ff @(posedge w_word_clk) begin
    panel_wdata <= w_word;
  end

  assign diag_busy = (state != IDLE);
  assign bank_mask = 4'hf;

endmodule
