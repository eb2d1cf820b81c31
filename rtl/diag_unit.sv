// Diagonal unit: factors tile (k,k) into L(k,k) and W(k) = L(k,k)^-1
//
// The unit reads the tile's eight columns and runs a pivot engine beside a set of lanes. The pivot
// engine forms each pivot's reciprocal root and scales its column with the wide multiplier, one
// fixed 17-cycle step per column, while the lanes add up the next column's products and form the
// inverse one row behind. L goes back to the tile's own words once every column is scaled, and W
// to slot 7 of the panel buffer once the inverse is complete and the buffer is free.
module diag_unit #(
  // 2 lanes instead of 4 take about 27 more cycles and a fifth fewer cells
  parameter int LANES = 4,
  localparam int SLOTS = 8 / LANES,
  localparam int SLOT_BITS = (SLOTS > 2) ? 2 : 1,
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1
) (
  input  logic core_clk,
  input  logic core_rst_n,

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

  localparam logic [1:0] PIVOT_SCALE = 2'd0;
  localparam logic [1:0] PIVOT_SQUARE = 2'd1;
  localparam logic [1:0] PIVOT_TERM = 2'd2;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_DOT = 2'd1;
  localparam logic [1:0] OP_INVERSE_DOT = 2'd2;
  localparam logic [1:0] OP_INVERSE_FINAL = 2'd3;

  localparam logic [1:0] GROUP_SUM = 2'd0;
  localparam logic [1:0] GROUP_FINAL = 2'd1;
  localparam logic [1:0] GROUP_DOT = 2'd2;
  localparam logic [1:0] GROUP_END = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    FACTOR,
    WRITE_L,
    WRITE_W,
    DONE,
    FAIL
  } state_t;

  // Rows and columns x and 7 - x form pair p, held by lane p mod LANES in slots 2 (p / LANES)
  // (x) and 2 (p / LANES) + 1 (7 - x)
  function automatic logic [LANE_BITS-1:0] lane_of(input logic [2:0] index);
    int pair;
    pair = index[2] ? 7 - int'(index) : int'(index);
    return LANE_BITS'(pair % LANES);
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_of(input logic [2:0] index);
    int pair;
    pair = index[2] ? 7 - int'(index) : int'(index);
    return SLOT_BITS'(2 * (pair / LANES) + int'(index[2]));
  endfunction

  // Smallest and largest row or column of a slot over all lanes
  function automatic logic [2:0] slot_low(input int slot);
    int pair;
    pair = LANES * (slot / 2);
    return (slot % 2 == 1) ? 3'(7 - pair - LANES + 1) : 3'(pair);
  endfunction

  function automatic logic [2:0] slot_high(input int slot);
    int pair;
    pair = LANES * (slot / 2);
    return (slot % 2 == 1) ? 3'(7 - pair) : 3'(pair + LANES - 1);
  endfunction

  // Next slot of a mask after the current one, and whether there is one
  function automatic logic [SLOT_BITS:0] next_slot(input logic [SLOTS-1:0] mask,
                                                  input logic [SLOT_BITS-1:0] slot);
    logic [SLOT_BITS:0] found;
    found = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (mask[s] && s > int'(slot)) begin
        found = {1'b1, SLOT_BITS'(s)};
      end
    end
    return found;
  endfunction

  // First slot with rows below row 1, where the column sums start
  function automatic logic [SLOT_BITS-1:0] dot_start();
    logic [SLOT_BITS-1:0] found;
    found = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_high(s) > 3'd1) begin
        found = SLOT_BITS'(s);
      end
    end
    return found;
  endfunction

  function automatic logic [SLOT_BITS-1:0] first_slot(input logic [SLOTS-1:0] mask);
    logic [SLOT_BITS-1:0] found;
    found = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (mask[s]) begin
        found = SLOT_BITS'(s);
      end
    end
    return found;
  endfunction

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
  logic running;
  logic clear;

  assign running = (state == FACTOR) || (state == WRITE_L) || (state == WRITE_W);
  assign clear = ~running;

  // Task parameters
  logic last_tile;
  logic signed [7:0] exponent;
  logic odd;
  logic signed [6:0] half;
  logic [8:0] base;

  assign odd = exponent[0];
  assign half = 7'(exponent >>> 1);

  always_ff @(posedge core_clk) begin
    if (state == IDLE && diag_start) begin
      last_tile <= diag_last;
      exponent <= signed'(tile_exp);
      base <= base_of(diag_step);
    end
  end

  // Lanes and their shared buses
  logic [1:0] op_kind;
  logic [SLOT_BITS-1:0] op_slot;
  logic [2:0] op_row;
  logic [2:0] op_term;
  logic signed [24:0] op_broadcast;
  logic signed [24:0] root_mant;
  logic signed [9:0] root_exp;
  logic sum_issue;
  logic [SLOT_BITS-1:0] sum_slot;
  logic [2:0] sum_row;
  logic load_valid;
  logic [2:0] load_column;
  logic entry_valid;
  logic [2:0] entry_row;
  logic [2:0] entry_column;
  logic signed [24:0] entry;
  logic [2:0] column_index;
  logic diagonal_write;
  logic [2:0] diagonal_column;
  logic [2:0] inverse_column;
  logic [1:0] inverse_pair;

  // Lane outputs, slot h of lane k at [k][h]
  logic [SLOTS-1:0][51:0] row_sum [LANES];
  logic [SLOTS-1:0][24:0] term_entry [LANES];
  logic [SLOTS-1:0][24:0] column_entry [LANES];
  logic [SLOTS-1:0][9:0] column_top [LANES];
  logic [1:0][24:0] inverse_mant [LANES];
  logic [1:0][9:0] inverse_exp [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    diag_lane #(
      .LANE(k),
      .LANES(LANES)
    ) u_lane (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .clear(clear),
      .load_valid(load_valid),
      .load_column(load_column),
      .load_data(bank_rdata),
      .odd(odd),
      .op_kind(op_kind),
      .op_slot(op_slot),
      .op_row(op_row),
      .op_term(op_term),
      .op_broadcast(op_broadcast),
      .root_mant(root_mant),
      .root_exp(root_exp),
      .sum_issue(sum_issue),
      .sum_slot(sum_slot),
      .sum_row(sum_row),
      .entry_write(entry_valid),
      .entry_row(entry_row),
      .entry_column(entry_column),
      .entry_value(entry),
      .column_index(column_index),
      .diagonal_write(diagonal_write),
      .diagonal_column(diagonal_column),
      .inverse_column(inverse_column),
      .inverse_pair(inverse_pair),
      .row_sum(row_sum[k]),
      .term_entry(term_entry[k]),
      .column_entry(column_entry[k]),
      .column_top(column_top[k]),
      .inverse_mant(inverse_mant[k]),
      .inverse_exp(inverse_exp[k])
    );
  end

  // Tile read and write counts
  logic l_load;
  logic [3:0] write_count;
  logic [5:0] write_index;
  logic [3:0] read_count;
  logic [3:0] capture_count;
  logic loaded;
  logic signed [15:0] first_diagonal;
  logic signed [15:0] second_diagonal;

  assign loaded = capture_count[3];
  assign load_valid = (state == FACTOR) && bank_rvalid && !loaded;
  assign load_column = capture_count[2:0];
  assign first_diagonal = bank_rdata[15:0];
  assign second_diagonal = bank_rdata[31:16];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_count <= '0;
      capture_count <= '0;
    end else if (state == IDLE) begin
      read_count <= '0;
      capture_count <= '0;
    end else begin
      if (state == FACTOR && bank_req && bank_gnt) begin
        read_count <= read_count + 4'd1;
      end
      if (load_valid) begin
        capture_count <= capture_count + 4'd1;
      end
    end
  end

  // Pivot engine: reciprocal root
  logic root_start;
  logic [2:0] root_column;
  logic signed [51:0] root_pivot;
  logic root_fail;
  logic [2:0] root_fail_column;
  logic root_last;
  logic [23:0] root_next;
  logic [23:0] root_held;
  logic [5:0] root_shift;
  logic root_ready;

  diag_rsqrt u_rsqrt (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .clear(clear),
    .start(root_start),
    .start_column(root_column),
    .pivot(root_pivot),
    .fail(root_fail),
    .fail_column(root_fail_column),
    .last(root_last),
    .root_next(root_next),
    .root(root_held),
    .root_shift(root_shift)
  );

  // Pivot engine: program of one column step
  logic [2:0] phase;
  logic [3:0] phases_started;
  logic [3:0] diagonals_written;
  logic program_run;
  logic [3:0] program_step;
  logic [2:0] program_column;
  logic [5:0] scale_shift;
  logic signed [51:0] pivot_held;
  logic signed [15:0] pivot_next_entry;
  logic [2:0] next_row;
  logic [24:0] next_diagonal;
  logic phase_start;
  logic dots_clear;
  logic finals_clear;
  logic [23:0] root_now;

  logic pivot_issue;
  logic [1:0] pivot_kind;
  logic [2:0] pivot_row;
  logic pivot_last;
  logic signed [51:0] pivot_sum;
  logic signed [24:0] pivot_entry;
  logic square_valid;
  logic signed [51:0] square_pivot;
  logic entry_last;
  logic [3:0] columns_done;
  logic failed;

  assign root_now = root_last ? root_next : root_held;

  // Program step decode
  logic step_valid;
  logic [1:0] step_kind;
  logic [2:0] step_row;
  logic step_last;
  logic [3:0] step_end;
  logic [3:0] step_index;
  logic [2:0] step_column;

  assign step_index = phase_start ? 4'd0 : program_step;
  assign step_column = phase_start ? phase : program_column;

  always_comb begin
    step_valid = 1'b0;
    step_kind = PIVOT_SCALE;
    step_row = step_column;
    case (step_index)
      4'd0: begin
        step_valid = 1'b1;
        step_row = (step_column == 3'd7) ? 3'd7 : step_column + 3'd1;
      end
      4'd1: begin
        step_valid = (step_column <= 3'd6);
        step_row = step_column;
      end
      4'd2: begin
        step_valid = (step_column <= 3'd5);
        step_row = step_column + 3'd2;
      end
      4'd3: begin
        step_valid = (step_column <= 3'd6);
        step_kind = PIVOT_SQUARE;
        step_row = step_column + 3'd1;
      end
      default: begin
        step_valid = (4'(step_column) + step_index <= 4'd8);
        step_row = step_column + 3'(step_index - 4'd1);
      end
    endcase

    if (step_column <= 3'd4) begin
      step_end = 4'd8 - 4'(step_column);
    end else if (step_column <= 3'd6) begin
      step_end = 4'd3;
    end else begin
      step_end = 4'd0;
    end

    case (step_column)
      3'd5: step_last = (step_index == 4'd2);
      3'd6: step_last = (step_index == 4'd1);
      3'd7: step_last = (step_index == 4'd0);
      default: step_last = (step_index == step_end);
    endcase
  end

  // Factor column sum engine (lanes, after the inverse finals)
  logic final_issue;
  logic final_ready;
  logic [2:0] dot_phase;
  logic [2:0] dot_term;
  logic [SLOT_BITS-1:0] dot_slot;
  logic dot_issue;
  logic [1:0] dot_flight;
  logic [2:0] dot_row;

  assign dot_row = dot_phase + 3'd1;

  // Slots with rows below the pivot row of this and the next column sum
  logic [SLOTS-1:0] dot_mask;
  logic [SLOTS-1:0] dot_mask_next;
  logic [SLOT_BITS:0] dot_more;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      dot_mask[s] = slot_high(s) > dot_row;
      dot_mask_next[s] = slot_high(s) > dot_row + 3'd1;
    end
  end

  assign dot_more = next_slot(dot_mask, dot_slot);
  assign dot_issue = running && !failed && dot_phase <= 3'd5 && columns_done > 4'(dot_phase) &&
                     !program_run && !final_issue;
  assign dots_clear = (dot_phase >= ((phase >= 3'd6) ? 3'd6 : phase)) && (dot_flight == '0) &&
                      !dot_issue;

  // Inverse engine (lanes, after the column sums)
  logic [2:0] inverse_row;
  logic [1:0] inverse_group;
  logic [2:0] inverse_term;
  logic [SLOT_BITS-1:0] inverse_slot;
  logic inverse_ready;
  logic inverse_issue;
  logic [2:0] inverse_dot_flight [SLOTS];
  logic sum_flight;
  logic [SLOT_BITS-1:0] sum_flight_slot;
  logic [2:0] final_flight;
  logic inverse_done;
  logic [2:0] dot_target;

  assign dot_target = inverse_row + 3'd1;

  // Slots with columns left of the row (sums and finals) or not right of the term (products)
  logic [SLOTS-1:0] row_mask;
  logic [SLOTS-1:0] term_mask;
  logic [SLOTS-1:0] next_row_mask;
  logic [SLOT_BITS:0] row_more;
  logic [SLOT_BITS:0] term_more;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      row_mask[s] = slot_low(s) < inverse_row;
      term_mask[s] = slot_low(s) <= inverse_term;
      next_row_mask[s] = slot_low(s) <= inverse_term + 3'd1;
    end
  end

  logic [SLOTS-1:0] row_mask_after;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      row_mask_after[s] = slot_low(s) <= inverse_row;
    end
  end

  assign row_more = next_slot(row_mask, inverse_slot);
  assign term_more = next_slot(term_mask, inverse_slot);

  always_comb begin
    case (inverse_group)
      GROUP_SUM: inverse_ready = (inverse_dot_flight[inverse_slot] == '0);
      GROUP_FINAL: inverse_ready = final_ready;
      GROUP_DOT: inverse_ready = (final_flight == '0) && diagonals_written > 4'(inverse_row) &&
                                 columns_done > 4'(inverse_row) && !dot_issue;
      default: inverse_ready = 1'b0;
    endcase
  end

  assign inverse_issue = running && !failed && inverse_ready;
  assign final_ready = !(sum_flight && sum_flight_slot == inverse_slot) &&
                       phases_started > 4'(inverse_row);
  assign final_issue = running && !failed && inverse_group == GROUP_FINAL && final_ready;
  assign inverse_done = (inverse_group == GROUP_END) && (final_flight == '0);
  assign finals_clear = (inverse_row >= phase) ||
                        ((inverse_row == phase - 3'd1) &&
                         (inverse_group == GROUP_DOT || inverse_group == GROUP_END));

  // Lane operation of this cycle
  logic inverse_dot_issue;
  logic [2:0] broadcast_row;

  assign inverse_dot_issue = inverse_issue && !dot_issue && inverse_group == GROUP_DOT;
  assign op_slot = dot_issue ? dot_slot : inverse_slot;
  assign op_term = dot_issue ? dot_term : inverse_term;
  assign broadcast_row = dot_issue ? dot_row : dot_target;
  assign op_broadcast = term_entry[lane_of(broadcast_row)][slot_of(broadcast_row)];

  always_comb begin
    op_kind = OP_NONE;
    op_row = dot_row;
    if (dot_issue) begin
      op_kind = OP_DOT;
    end else if (inverse_issue && inverse_group == GROUP_FINAL) begin
      op_kind = OP_INVERSE_FINAL;
      op_row = inverse_row;
    end else if (inverse_dot_issue) begin
      op_kind = OP_INVERSE_DOT;
      op_row = dot_target;
    end
  end

  assign sum_issue = inverse_issue && (inverse_group == GROUP_SUM);
  assign sum_slot = inverse_slot;
  assign sum_row = inverse_row;

  // Pivot multiplier issue: program steps, or the pivot term beside a column-sum product
  logic [2:0] next_pivot;

  assign next_pivot = dot_phase + 3'd2;

  always_comb begin
    pivot_issue = 1'b0;
    pivot_kind = step_kind;
    pivot_row = step_row;
    pivot_last = step_last;
    pivot_sum = (step_row == step_column) ? pivot_held :
                row_sum[lane_of(step_row)][slot_of(step_row)];
    pivot_entry = term_entry[lane_of(next_pivot)][slot_of(next_pivot)];
    if (phase_start || program_run) begin
      pivot_issue = step_valid;
    end else if (dot_issue && dot_slot == slot_of(next_pivot)) begin
      pivot_issue = 1'b1;
      pivot_kind = PIVOT_TERM;
      pivot_last = 1'b0;
    end
  end

  diag_pivot u_pivot (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .clear(clear),
    .issue(pivot_issue),
    .issue_kind(pivot_kind),
    .issue_row(pivot_row),
    .issue_last(pivot_last),
    .issue_sum(pivot_sum),
    .issue_root(phase_start ? root_now : root_held),
    .issue_entry(pivot_entry),
    .scale_shift(scale_shift),
    .pivot_load(load_valid && load_column == 3'd1),
    .pivot_load_value(52'(second_diagonal) << (odd ? 33 : 32)),
    .pivot_next(52'(pivot_next_entry) << (odd ? 33 : 32)),
    .square_valid(square_valid),
    .square_pivot(square_pivot),
    .entry_valid(entry_valid),
    .entry_row(entry_row),
    .entry_last(entry_last),
    .entry(entry)
  );

  assign entry_column = program_column;

  // Pivots into the reciprocal root: a(0,0) on load, later each square
  assign root_start = (load_valid && load_column == 3'd0) || square_valid;
  assign root_column = square_valid ? program_column + 3'd1 : 3'd0;
  assign root_pivot = square_valid ? square_pivot : 52'(first_diagonal) << (odd ? 33 : 32);

  // A column step starts once its root is out, its column sums are complete and the previous
  // inverse row has taken its root
  assign phase_start = running && !failed && phases_started < 4'd8 && !program_run &&
                       (root_last || root_ready) && loaded && dots_clear && finals_clear;

  // The inverse diagonal is written from the held root one cycle after the step starts, which
  // keeps the root's digit logic away from the lanes
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      diagonal_write <= 1'b0;
    end else begin
      diagonal_write <= phase_start;
    end
  end

  assign diagonal_column = program_column;

  // Root as a 25-bit mantissa, the inverse diagonal of the step
  logic signed [24:0] diagonal_mant;
  logic signed [9:0] diagonal_exp;
  logic signed [24:0] root_mant_held;
  logic signed [9:0] root_exp_held;

  assign diagonal_mant = root_now[23] ? 25'sd8388608 : 25'({1'b0, root_now} << 1);
  assign diagonal_exp = 10'({1'b0, root_shift[5:1]}) - (root_now[23] ? 10'sd30 : 10'sd31);
  assign root_mant = root_mant_held;
  assign root_exp = root_exp_held;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= '0;
      phases_started <= '0;
      program_run <= 1'b0;
      program_step <= '0;
      root_ready <= 1'b0;
      columns_done <= '0;
      diagonals_written <= '0;
      failed <= 1'b0;
    end else if (clear) begin
      phase <= '0;
      phases_started <= '0;
      program_run <= 1'b0;
      program_step <= '0;
      root_ready <= 1'b0;
      columns_done <= '0;
      diagonals_written <= '0;
      failed <= 1'b0;
    end else begin
      if (diagonal_write) begin
        diagonals_written <= diagonals_written + 4'd1;
      end
      if (root_fail) begin
        failed <= 1'b1;
      end
      if (phase_start) begin
        root_ready <= 1'b0;
      end else if (root_last) begin
        root_ready <= 1'b1;
      end
      if (phase_start) begin
        phase <= phase + 3'd1;
        phases_started <= phases_started + 4'd1;
        program_run <= (step_end != 4'd0);
        program_step <= 4'd1;
      end else if (program_run) begin
        program_step <= program_step + 4'd1;
        if (program_step == step_end) begin
          program_run <= 1'b0;
        end
      end
      if (entry_valid && entry_last) begin
        columns_done <= columns_done + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase_start) begin
      program_column <= phase;
      scale_shift <= 6'd46 - {1'b0, root_shift[5:1]};
      root_mant_held <= diagonal_mant;
      root_exp_held <= diagonal_exp;
      pivot_next_entry <= next_diagonal[15:0];
    end
    if (load_valid && load_column == 3'd0) begin
      pivot_held <= 52'(first_diagonal) << (odd ? 33 : 32);
    end else if (square_valid) begin
      pivot_held <= square_pivot;
    end
  end

  // Diagonal a of the pivot after next, read as a step starts
  assign next_row = phase + 3'd2;
  assign next_diagonal = column_entry[lane_of(next_row)][slot_of(next_row)];

  // Column port: reload after a scale, next pivot a on a step start, L on write
  always_comb begin
    if (entry_valid) begin
      column_index = program_column + 3'd1;
    end else if (state == WRITE_L || columns_done == 4'd8) begin
      column_index = 3'(write_count);
    end else begin
      column_index = phase + 3'd2;
    end
  end

  // Column-sum engine sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dot_phase <= '0;
      dot_term <= '0;
      dot_slot <= dot_start();
      dot_flight <= '0;
    end else if (clear) begin
      dot_phase <= '0;
      dot_term <= '0;
      dot_slot <= dot_start();
      dot_flight <= '0;
    end else begin
      dot_flight <= {dot_flight[0], dot_issue};
      if (dot_issue) begin
        if (dot_more[SLOT_BITS]) begin
          dot_slot <= dot_more[SLOT_BITS-1:0];
        end else if (dot_term != dot_phase) begin
          dot_term <= dot_term + 3'd1;
          dot_slot <= first_slot(dot_mask);
        end else begin
          dot_phase <= dot_phase + 3'd1;
          dot_term <= '0;
          dot_slot <= first_slot(dot_mask_next);
        end
      end
    end
  end

  // Inverse engine sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inverse_row <= '0;
      inverse_group <= GROUP_DOT;
      inverse_term <= '0;
      inverse_slot <= '0;
      for (int h = 0; h < SLOTS; h++) begin
        inverse_dot_flight[h] <= '0;
      end
      sum_flight <= 1'b0;
      sum_flight_slot <= '0;
      final_flight <= '0;
    end else if (clear) begin
      inverse_row <= '0;
      inverse_group <= GROUP_DOT;
      inverse_term <= '0;
      inverse_slot <= '0;
      for (int h = 0; h < SLOTS; h++) begin
        inverse_dot_flight[h] <= '0;
      end
      sum_flight <= 1'b0;
      sum_flight_slot <= '0;
      final_flight <= '0;
    end else begin
      for (int h = 0; h < SLOTS; h++) begin
        inverse_dot_flight[h] <= {inverse_dot_flight[h][1:0],
                                  inverse_dot_issue && inverse_slot == SLOT_BITS'(h)};
      end
      sum_flight <= sum_issue;
      sum_flight_slot <= inverse_slot;
      final_flight <= {final_flight[1:0], inverse_issue && inverse_group == GROUP_FINAL};
      if (inverse_issue) begin
        case (inverse_group)
          GROUP_SUM, GROUP_FINAL: begin
            if (row_more[SLOT_BITS]) begin
              inverse_slot <= row_more[SLOT_BITS-1:0];
            end else begin
              inverse_slot <= first_slot(row_mask);
              inverse_group <= (inverse_group == GROUP_SUM) ? GROUP_FINAL :
                               (inverse_row == 3'd7) ? GROUP_END : GROUP_DOT;
              if (inverse_group == GROUP_FINAL) begin
                inverse_slot <= first_slot(term_mask);
              end
            end
          end
          default: begin
            if (term_more[SLOT_BITS]) begin
              inverse_slot <= term_more[SLOT_BITS-1:0];
            end else if (inverse_term != inverse_row) begin
              inverse_slot <= first_slot(next_row_mask);
              inverse_term <= inverse_term + 3'd1;
            end else begin
              inverse_slot <= first_slot(row_mask_after);
              inverse_term <= '0;
              inverse_row <= inverse_row + 3'd1;
              inverse_group <= GROUP_SUM;
            end
          end
        endcase
      end
    end
  end

  // Largest factor entry width, for L
  logic [4:0] widest;
  logic [4:0] entry_bits;
  logic [24:0] entry_magnitude;

  assign entry_magnitude = entry[24] ? ~entry : entry;

  always_comb begin
    entry_bits = 5'd1;
    for (int i = 0; i < 24; i++) begin
      if (entry_magnitude[i]) begin
        entry_bits = 5'(i + 2);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      widest <= 5'd1;
    end else if (entry_valid && entry_bits > widest) begin
      widest <= entry_bits;
    end
  end

  // L column formatting: round to 16 bits at the shift that fits the widest entry
  logic [127:0] l_word;
  logic signed [8:0] l_exp;

  // Column 0 goes to the port register as the last column completes, then one per grant
  assign l_load = (state == FACTOR && !failed && columns_done == 4'd8) ||
                  (state == WRITE_L && bank_gnt);

  assign l_exp = 9'(half) + 9'(widest) - 9'sd32;

  for (genvar r = 0; r < 8; r++) begin : g_l_format
    logic signed [24:0] value;
    logic [24:0] normal;
    logic signed [17:0] rounded;

    // Bring the widest entry's sign to bit 24, keep one guard bit below 16
    assign value = column_entry[lane_of(3'(r))][slot_of(3'(r))];
    assign normal = value << (5'd25 - widest);
    assign rounded = (18'(signed'(normal[24:8])) + 18'sd1) >>> 1;
    assign l_word[16*r +: 16] = (rounded > 18'sd32767) ? 16'h7fff : rounded[15:0];
  end

  // W formatting: one exponent for the tile, nine bits of headroom below the largest entry
  logic signed [9:0] largest_top;
  wire signed [9:0] tops [8];
  logic signed [9:0] pair_top [4];
  logic signed [9:0] half_top [2];
  logic signed [11:0] top_limit;
  logic signed [10:0] w_exp_full;

  for (genvar k = 0; k < LANES; k++) begin : g_tops
    for (genvar h = 0; h < SLOTS; h++) begin : g_slot
      assign tops[k * SLOTS + h] = column_top[k][h];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pair_top
    assign pair_top[k] = (tops[2*k] > tops[2*k+1]) ? tops[2*k] : tops[2*k+1];
  end

  assign half_top[0] = (pair_top[0] > pair_top[1]) ? pair_top[0] : pair_top[1];
  assign half_top[1] = (pair_top[2] > pair_top[3]) ? pair_top[2] : pair_top[3];

  always_ff @(posedge core_clk) begin
    largest_top <= (half_top[0] > half_top[1]) ? half_top[0] : half_top[1];
  end

  assign top_limit = 12'(largest_top) + 12'sd9;
  assign w_exp_full = 11'(largest_top) - 11'(half) + 11'sd9;

  // Read stage: a row pair of one inverse column, one word ahead of the port register
  logic [5:0] fetch_index;
  logic fetched;
  logic [4:0] fetched_index;
  logic signed [24:0] fetched_mant [2];
  logic signed [9:0] fetched_exp [2];
  logic word_free;
  logic fetch;
  logic [31:0] w_word;

  assign inverse_column = fetch_index[4:2];
  assign inverse_pair = fetch_index[1:0];
  assign word_free = !panel_req || panel_gnt;
  // W starts once the inverse is complete and the buffer is released, then runs to its end
  assign fetch = (state == WRITE_W) && (fetch_index != '0 || (inverse_done && diag_w_allowed)) &&
                 !fetch_index[5] && (!fetched || word_free);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_index <= '0;
      fetched <= 1'b0;
    end else if (state != WRITE_W) begin
      fetch_index <= '0;
      fetched <= 1'b0;
    end else if (fetch) begin
      fetch_index <= fetch_index + 6'd1;
      fetched <= 1'b1;
    end else if (word_free) begin
      fetched <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch) begin
      fetched_index <= fetch_index[4:0];
      for (int p = 0; p < 2; p++) begin
        fetched_mant[p] <= inverse_mant[lane_of(inverse_column)][p];
        fetched_exp[p] <= inverse_exp[lane_of(inverse_column)][p];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_w_format
    logic signed [11:0] gap;
    logic [4:0] shift;
    logic signed [24:0] guarded;
    logic signed [17:0] rounded;

    assign gap = top_limit - 12'(fetched_exp[p]);
    assign shift = (gap > 12'sd25) ? 5'd25 : gap[4:0];
    assign guarded = fetched_mant[p] >>> (shift - 5'd1);
    assign rounded = (18'(signed'(guarded[16:0])) + 18'sd1) >>> 1;
    assign w_word[16*p +: 16] = (fetched_mant[p] == '0) ? 16'h0000 :
                                (rounded > 18'sd32767) ? 16'h7fff : rounded[15:0];
  end

  // Port sequencing
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      bank_req <= 1'b0;
      bank_we <= 1'b0;
      panel_req <= 1'b0;
      exp_we <= 1'b0;
      diag_done <= 1'b0;
      diag_fail <= 1'b0;
      write_count <= '0;
      write_index <= '0;
    end else begin
      exp_we <= 1'b0;
      diag_done <= 1'b0;
      diag_fail <= 1'b0;
      case (state)
        IDLE: begin
          write_count <= '0;
          write_index <= '0;
          if (diag_start) begin
            state <= FACTOR;
            bank_req <= 1'b1;
            bank_we <= 1'b0;
          end
        end
        FACTOR: begin
          if (bank_req && bank_gnt && read_count == 4'd7) begin
            bank_req <= 1'b0;
          end
          if (failed && loaded) begin
            state <= FAIL;
            diag_fail <= 1'b1;
          end else if (columns_done == 4'd8) begin
            state <= WRITE_L;
            bank_req <= 1'b1;
            bank_we <= 1'b1;
            write_count <= 4'd1;
          end
        end
        WRITE_L: begin
          if (bank_gnt) begin
            if (write_count == 4'd8) begin
              bank_req <= 1'b0;
              bank_we <= 1'b0;
              exp_we <= 1'b1;
              diag_done <= last_tile;
              if (last_tile) begin
                state <= DONE;
              end else begin
                state <= WRITE_W;
              end
            end else begin
              write_count <= write_count + 4'd1;
            end
          end
        end
        WRITE_W: begin
          if (panel_req && panel_gnt) begin
            write_index <= write_index + 6'd1;
          end
          if (word_free) begin
            panel_req <= fetched;
          end
          if (panel_req && panel_gnt && write_index == 6'd31) begin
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
      end else if (state == FACTOR && bank_req && bank_gnt) begin
        bank_addr <= bank_addr + 9'd1;
      end else if (l_load) begin
        bank_addr <= base + 9'(write_count);
      end

      if (state == WRITE_W && word_free && fetched) begin
        panel_addr <= 8'd224 + 8'(fetched_index);
      end

      if (state == WRITE_L && bank_gnt && write_count == 4'd8) begin
        exp_wdata <= l_exp[7:0];
      end

      if (state == WRITE_W && panel_req && panel_gnt && write_index == 6'd31) begin
        diag_w_exp <= (w_exp_full > 11'sd127) ? 8'sd127 :
                      (w_exp_full < -11'sd127) ? -8'sd127 : w_exp_full[7:0];
      end

      if (failed && loaded && state == FACTOR) begin
        diag_fail_column <= root_fail_column;
      end
    end
  end

  // Port data
  always_ff @(posedge core_clk) begin
    if (l_load) begin
      bank_wdata <= l_word;
    end

    if (state == WRITE_W && word_free && fetched) begin
      panel_wdata <= w_word;
    end
  end

  assign diag_busy = (state != IDLE);
  assign bank_mask = 4'hf;

endmodule
