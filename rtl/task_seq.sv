// Tile scoreboard and task issue. Every tile has one next operation (update, panel or diagonal),
// and the ready grid task with the lowest destination column, then row, is chosen at the start
// of each slot or in any cycle while the grid is idle. A slot starts 16 or more cycles after its
// choice, alternates the accumulator sets and waits for the set's readout to have gone.
module task_seq (
  input  logic       core_clk,
  input  logic       core_rst_n,

  // core control
  input  logic [3:0] size,
  input  logic [7:0] issue_gap,
  input  logic       factor_start,
  output logic       factor_end,
  output logic       factor_error,
  output logic [5:0] fail_column,
  output logic [7:0] update_gap,
  input  logic [5:0] tiles_loaded,

  // grid tasks
  output logic       task_choose,
  output logic       task_update,
  output logic       task_lower,
  output logic [5:0] task_tile,
  output logic [5:0] task_a_tile,
  output logic [5:0] task_b_tile,
  output logic       task_buffer,
  output logic [2:0] task_b_slot,
  output logic [2:0] task_dest_slot,
  output logic       task_set,
  output logic       slot_go,
  input  logic [1:0] set_free,
  input  logic [1:0] panel_waiting,
  input  logic       tile_written,
  input  logic [5:0] tile_written_index,

  // diagonal unit
  output logic       diag_start,
  output logic [2:0] diag_step,
  output logic       diag_last,
  output logic       diag_w_allowed,
  input  logic       diag_busy,
  input  logic       diag_done,
  input  logic       diag_fail,
  input  logic [2:0] diag_fail_column,
  input  logic       diag_panel_req,
  input  logic       diag_panel_buffer
);

  import chol_pkg::*;

  function automatic logic [5:0] tile_index(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] base;
    case (row)
      3'd0: base = 6'd0;
      3'd1: base = 6'd1;
      3'd2: base = 6'd3;
      3'd3: base = 6'd6;
      3'd4: base = 6'd10;
      3'd5: base = 6'd15;
      3'd6: base = 6'd21;
      default: base = 6'd28;
    endcase
    return base + 6'(column);
  endfunction

  // scoreboard
  logic [2:0]            updates_q [TILE_COUNT];
  logic [TILE_COUNT-1:0] final_q;
  logic [TILE_COUNT-1:0] busy_q;
  logic [TILE_COUNT-1:0] loaded_q;
  logic [TILE_COUNT-1:0] grid_ready;
  logic [TILE_COUNT-1:0] grid_ready_q;
  logic [TILES_MAX-1:0]  diag_ready;
  logic [TILES_MAX-1:0]  diag_ready_q;
  logic [TILES_MAX-1:0]  column_final;
  logic [TILES_MAX-1:1]  column_past [TILES_MAX];
  logic [1:0]            buffer_blocked;
  logic                  running;
  logic                  failed;
  logic                  diag_active;

  // A panel buffer with a write waiting takes no new readers, or the writer could wait for ever
  // behind back-to-back B reads on panel port 0. At MAC_COLS = 1 the B reads take port 1 alone
  // and never hold a writer, so no reader waits.
  if (MAC_COLS == 2) begin : g_blocked
    assign buffer_blocked[0] = panel_waiting[0] || (diag_panel_req && !diag_panel_buffer);
    assign buffer_blocked[1] = panel_waiting[1] || (diag_panel_req && diag_panel_buffer);
  end else begin : g_open
    assign buffer_blocked = 2'b00;
  end

  for (genvar i = 0; i < TILES_MAX; i++) begin : g_row
    for (genvar j = 0; j <= i; j++) begin : g_column
      localparam int T = i * (i + 1) / 2 + j;
      localparam int DIAG = j * (j + 3) / 2;

      logic active;
      logic pending;
      logic update_ok;
      logic panel_ok;
      logic critical;

      assign active = 4'(i) < size;
      assign pending = active && loaded_q[T] && !busy_q[T] && !final_q[T];

      // update (i,j,u) needs the panel tiles (i,u) and (j,u)
      always_comb begin
        update_ok = 1'b0;
        for (int v = 0; v < j; v++) begin
          if (updates_q[T] == 3'(v) && final_q[i * (i + 1) / 2 + v] && final_q[j * (j + 1) / 2 + v]) begin
            update_ok = 1'b1;
          end
        end
      end

      // Panel (i,j) overwrites slot i - j - 1, which held L(i-2, j-2) for the updates (x, i-2, j-2)
      if (i > j && j >= 2) begin : g_panel_reuse
        assign panel_ok = updates_q[T] == 3'(j) && final_q[DIAG] && column_past[i-2][j-1];
      end else if (i > j) begin : g_panel
        assign panel_ok = updates_q[T] == 3'(j) && final_q[DIAG];
      end else begin : g_no_panel
        assign panel_ok = 1'b0;
      end

      // the update of the next diagonal tile passes a waiting panel write
      if (i == j && j > 0) begin : g_critical
        assign critical = updates_q[T] == 3'(j - 1);
      end else begin : g_no_critical
        assign critical = 1'b0;
      end

      assign grid_ready[T] = pending && (update_ok || panel_ok)
                             && (critical || !buffer_blocked[updates_q[T][0]]);

      if (i == j) begin : g_diag
        assign diag_ready[j] = pending && updates_q[T] == 3'(j) && !failed;
      end
    end
  end

  // buffer release, slot by slot
  for (genvar c = 0; c < TILES_MAX; c++) begin : g_release
    always_comb begin
      column_final[c] = 1'b1;
      for (int x = c + 1; x < TILES_MAX; x++) begin
        if (4'(x) < size && !final_q[x * (x + 1) / 2 + c]) begin
          column_final[c] = 1'b0;
        end
      end
    end

    for (genvar s = 1; s < TILES_MAX; s++) begin : g_step
      always_comb begin
        column_past[c][s] = 1'b1;
        for (int x = c; x < TILES_MAX; x++) begin
          if (4'(x) < size && updates_q[x * (x + 1) / 2 + c] < 3'(s)) begin
            column_past[c][s] = 1'b0;
          end
        end
      end
    end
  end

  // W(k) overwrites slot 7, which only the panels of step k - 2 read
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      diag_w_allowed <= 1'b0;
    end else begin
      diag_w_allowed <= diag_active && (diag_step < 3'd2 || column_final[diag_step - 3'd2]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grid_ready_q <= '0;
      diag_ready_q <= '0;
    end else begin
      grid_ready_q <= running ? grid_ready : '0;
      diag_ready_q <= running ? diag_ready : '0;
    end
  end

  // lowest destination column, then lowest row
  logic       pick_valid;
  logic [2:0] pick_row;
  logic [2:0] pick_column;
  logic [2:0] pick_step;

  always_comb begin
    pick_valid = 1'b0;
    pick_row = '0;
    pick_column = '0;
    for (int j = TILES_MAX - 1; j >= 0; j--) begin
      for (int i = TILES_MAX - 1; i >= j; i--) begin
        if (grid_ready_q[i * (i + 1) / 2 + j]) begin
          pick_valid = 1'b1;
          pick_row = 3'(i);
          pick_column = 3'(j);
        end
      end
    end
  end

  assign pick_step = updates_q[tile_index(pick_row, pick_column)];

  // slot timing
  logic       next_valid;
  logic [4:0] choose_age;
  logic [8:0] slot_age;
  logic       grid_idle;
  logic       choose_now;
  logic       last_slot_update;
  logic [7:0] gap_now;

  // A slot never starts 17 cycles after its choice, where its first A read would meet the
  // last preload read on bank port 1.
  assign slot_go = running && next_valid && choose_age >= 5'd15 && choose_age != 5'd16
                   && slot_age >= 9'(SLOT_CYCLES - 1) + 9'(issue_gap) && set_free[task_set];
  assign grid_idle = !next_valid && slot_age >= 9'(SLOT_CYCLES - 1);
  assign choose_now = running && (slot_go || grid_idle) && pick_valid;

  // UPDATE_GAP saturates at 254, and 255 means no pair of updates
  assign gap_now = slot_age >= 9'd253 ? 8'd254 : slot_age[7:0] + 8'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_valid <= 1'b0;
      task_choose <= 1'b0;
      task_update <= 1'b0;
      task_lower <= 1'b0;
      task_tile <= '0;
      task_a_tile <= '0;
      task_b_tile <= '0;
      task_buffer <= 1'b0;
      task_b_slot <= '0;
      task_dest_slot <= '0;
      task_set <= 1'b0;
      choose_age <= '1;
      slot_age <= '1;
      last_slot_update <= 1'b0;
      update_gap <= '1;
    end else begin
      task_choose <= choose_now;
      if (choose_now) begin
        next_valid <= 1'b1;
        task_update <= pick_step != pick_column;
        task_lower <= pick_step != pick_column && pick_row == pick_column;
        task_tile <= tile_index(pick_row, pick_column);
        task_a_tile <= tile_index(pick_row, pick_step);
        task_b_tile <= tile_index(pick_column, pick_step);
        task_buffer <= pick_step[0];
        task_b_slot <= pick_step != pick_column ? pick_column - pick_step - 3'd1 : 3'd7;
        task_dest_slot <= pick_row - pick_column - 3'd1;
      end else if (slot_go || factor_start) begin
        next_valid <= 1'b0;
      end

      if (choose_now) begin
        choose_age <= '0;
      end else if (choose_age != '1) begin
        choose_age <= choose_age + 5'd1;
      end

      if (factor_start) begin
        slot_age <= '1;
        task_set <= 1'b0;
        last_slot_update <= 1'b0;
        update_gap <= '1;
      end else if (slot_go) begin
        slot_age <= '0;
        task_set <= !task_set;
        last_slot_update <= task_update;
        if (task_update && last_slot_update && gap_now < update_gap) begin
          update_gap <= gap_now;
        end
      end else if (slot_age != '1) begin
        slot_age <= slot_age + 9'd1;
      end
    end
  end

  // diagonal start
  logic       diag_go;
  logic [2:0] diag_pick;

  // At most one diagonal tile is ready at a time, and its condition is short enough to take
  // without the register.
  assign diag_go = running && !diag_active && !diag_busy && |diag_ready;

  always_comb begin
    diag_pick = '0;
    for (int k = TILES_MAX - 1; k >= 0; k--) begin
      if (diag_ready[k]) begin
        diag_pick = 3'(k);
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      diag_start <= 1'b0;
      diag_step <= '0;
      diag_last <= 1'b0;
      diag_active <= 1'b0;
      failed <= 1'b0;
      fail_column <= '0;
    end else begin
      diag_start <= diag_go;
      if (factor_start) begin
        diag_active <= 1'b0;
        failed <= 1'b0;
        fail_column <= '0;
      end else if (diag_go) begin
        diag_active <= 1'b1;
        diag_step <= diag_pick;
        diag_last <= 4'(diag_pick) + 4'd1 == size;
      end else if (diag_done || diag_fail) begin
        diag_active <= 1'b0;
      end
      if (diag_active && diag_fail) begin
        failed <= 1'b1;
        fail_column <= {diag_step, diag_fail_column};
      end
    end
  end

  // loaded tiles arrive in column order
  logic [5:0] load_count;
  logic [2:0] load_row;
  logic [2:0] load_column;
  logic [5:0] tile_total;
  logic       load_mark;

  always_comb begin
    case (size)
      4'd1: tile_total = 6'd1;
      4'd2: tile_total = 6'd3;
      4'd3: tile_total = 6'd6;
      4'd4: tile_total = 6'd10;
      4'd5: tile_total = 6'd15;
      4'd6: tile_total = 6'd21;
      4'd7: tile_total = 6'd28;
      default: tile_total = 6'd36;
    endcase
  end

  assign load_mark = running && load_count < tiles_loaded && load_count < tile_total;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_count <= '0;
      load_row <= '0;
      load_column <= '0;
    end else if (factor_start) begin
      load_count <= '0;
      load_row <= '0;
      load_column <= '0;
    end else if (load_mark) begin
      load_count <= load_count + 6'd1;
      if (4'(load_row) + 4'd1 == size) begin
        load_column <= load_column + 3'd1;
        load_row <= load_column + 3'd1;
      end else begin
        load_row <= load_row + 3'd1;
      end
    end
  end

  // tile state
  logic [5:0] diag_tile;
  logic [5:0] load_tile;
  logic [5:0] choose_tile;
  logic [5:0] diag_go_tile;

  assign diag_tile = tile_index(diag_step, diag_step);
  assign load_tile = tile_index(load_row, load_column);
  assign choose_tile = tile_index(pick_row, pick_column);
  assign diag_go_tile = tile_index(diag_pick, diag_pick);

  for (genvar i = 0; i < TILES_MAX; i++) begin : g_state_row
    for (genvar j = 0; j <= i; j++) begin : g_state_column
      localparam int T = i * (i + 1) / 2 + j;

      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          updates_q[T] <= '0;
          final_q[T] <= 1'b0;
          busy_q[T] <= 1'b0;
          loaded_q[T] <= 1'b0;
        end else if (factor_start) begin
          updates_q[T] <= '0;
          final_q[T] <= 1'b0;
          busy_q[T] <= 1'b0;
          loaded_q[T] <= 1'b0;
        end else begin
          if (load_mark && load_tile == 6'(T)) begin
            loaded_q[T] <= 1'b1;
          end
          if ((choose_now && choose_tile == 6'(T)) || (diag_go && diag_go_tile == 6'(T))) begin
            busy_q[T] <= 1'b1;
          end
          if (tile_written && tile_written_index == 6'(T)) begin
            busy_q[T] <= 1'b0;
            if (updates_q[T] == 3'(j)) begin
              final_q[T] <= 1'b1;
            end else begin
              updates_q[T] <= updates_q[T] + 3'd1;
            end
          end
          if (diag_active && (diag_done || diag_fail) && diag_tile == 6'(T)) begin
            busy_q[T] <= 1'b0;
            final_q[T] <= diag_done;
          end
        end
      end
    end
  end

  // end of the factorization
  logic quiet;
  logic quiet_q;

  assign quiet = running && load_count == tile_total && busy_q == '0 && !diag_active && !next_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      quiet_q <= 1'b0;
      factor_end <= 1'b0;
      factor_error <= 1'b0;
    end else begin
      quiet_q <= quiet;
      factor_end <= 1'b0;
      if (factor_start) begin
        running <= 1'b1;
        factor_error <= 1'b0;
      end else if (quiet && quiet_q && grid_ready_q == '0 && diag_ready_q == '0) begin
        running <= 1'b0;
        factor_end <= 1'b1;
        factor_error <= failed;
      end
    end
  end

endmodule
