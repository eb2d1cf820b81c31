// Readout of finished accumulator sets and write-back of the result tiles. A readout asks the
// four partitions for the smallest leading sign count of the set, sends the shift that brings
// the widest entry to 16 bits with four read requests, and collects the rounded columns in one of
// two tile buffers. Each buffered tile is written to the banks and, for a panel tile, to its panel
// buffer slot, and then its exponent is written and the sequencer is told.
module write_back
  import chol_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                test_mode,

  // task at its slot start
  input  logic                slot_go,
  input  logic                task_update,
  input  logic                task_lower,
  input  logic [5:0]          task_tile,
  input  logic                task_buffer,
  input  logic [2:0]          task_dest_slot,
  input  logic                task_set,
  input  logic [9:0]          task_scale,
  output logic [1:0]          set_free,
  output logic [1:0]          panel_waiting,
  output logic                tile_written,
  output logic [5:0]          tile_written_index,

  // partition readout pins
  output logic [5:0]          rd_shift_nw,
  output logic [5:0]          rd_shift_ne,
  output logic [5:0]          rd_shift_sw,
  output logic [5:0]          rd_shift_se,
  output logic [RD_CTL_W-1:0] rd_ctl_nw,
  output logic [RD_CTL_W-1:0] rd_ctl_ne,
  output logic [RD_CTL_W-1:0] rd_ctl_sw,
  output logic [RD_CTL_W-1:0] rd_ctl_se,
  input  logic [63:0]         res_data_nw,
  input  logic [63:0]         res_data_ne,
  input  logic [63:0]         res_data_sw,
  input  logic [63:0]         res_data_se,
  input  logic                res_valid_nw,
  input  logic                res_valid_ne,
  input  logic                res_valid_sw,
  input  logic                res_valid_se,
  input  logic [5:0]          res_mag_nw,
  input  logic [5:0]          res_mag_ne,
  input  logic [5:0]          res_mag_sw,
  input  logic [5:0]          res_mag_se,

  // bank port 0
  output logic                bank_req,
  output logic [8:0]          bank_addr,
  output logic [127:0]        bank_wdata,
  input  logic                bank_gnt,

  // panel port 0
  output logic                panel_req,
  output logic                panel_buffer,
  output logic [7:0]          panel_addr,
  output logic [31:0]         panel_wdata,
  input  logic                panel_gnt,

  // tile exponent
  output logic                exp_we,
  output logic [5:0]          exp_tile,
  output logic [7:0]          exp_value
);

  // result channel registers
  logic [63:0] res_nw;
  logic [63:0] res_ne;
  logic [63:0] res_sw;
  logic [63:0] res_se;
  logic [3:0]  res_valid;
  logic [5:0]  mag_nw;
  logic [5:0]  mag_ne;
  logic [5:0]  mag_sw;
  logic [5:0]  mag_se;

  always_ff @(posedge core_clk) begin
    res_nw <= res_data_nw;
    res_ne <= res_data_ne;
    res_sw <= res_data_sw;
    res_se <= res_data_se;
    mag_nw <= res_mag_nw;
    mag_ne <= res_mag_ne;
    mag_sw <= res_mag_sw;
    mag_se <= res_mag_se;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid <= '0;
    end else begin
      res_valid <= {res_valid_se, res_valid_sw, res_valid_ne, res_valid_nw};
    end
  end

  // Tasks waiting for their readout, oldest in entry 0. A readout starts READOUT_AGE cycles after
  // its slot, so that the magnitude request reaches the pins when the last product is in the set.
  localparam int READOUT_AGE = SLOT_CYCLES + 4;
  localparam int AGE_BITS = $clog2(READOUT_AGE + 1);

  logic                queue_valid [2];
  logic                queue_update [2];
  logic                queue_lower [2];
  logic [5:0]          queue_tile [2];
  logic                queue_buffer [2];
  logic [2:0]          queue_slot [2];
  logic                queue_set [2];
  logic [9:0]          queue_scale [2];
  logic [AGE_BITS-1:0] queue_age [2];
  logic                queue_pop;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int q = 0; q < 2; q++) begin
        queue_valid[q] <= 1'b0;
        queue_update[q] <= 1'b0;
        queue_lower[q] <= 1'b0;
        queue_tile[q] <= '0;
        queue_buffer[q] <= 1'b0;
        queue_slot[q] <= '0;
        queue_set[q] <= 1'b0;
        queue_scale[q] <= '0;
        queue_age[q] <= '0;
      end
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (queue_age[q] != '1) begin
          queue_age[q] <= queue_age[q] + 1'b1;
        end
      end
      if (queue_pop) begin
        queue_valid[0] <= queue_valid[1];
        queue_update[0] <= queue_update[1];
        queue_lower[0] <= queue_lower[1];
        queue_tile[0] <= queue_tile[1];
        queue_buffer[0] <= queue_buffer[1];
        queue_slot[0] <= queue_slot[1];
        queue_set[0] <= queue_set[1];
        queue_scale[0] <= queue_scale[1];
        queue_age[0] <= queue_age[1] == '1 ? queue_age[1] : queue_age[1] + 1'b1;
        queue_valid[1] <= 1'b0;
      end
      if (slot_go) begin
        if (!queue_valid[0] || (queue_pop && !queue_valid[1])) begin
          queue_valid[0] <= 1'b1;
          queue_update[0] <= task_update;
          queue_lower[0] <= task_lower;
          queue_tile[0] <= task_tile;
          queue_buffer[0] <= task_buffer;
          queue_slot[0] <= task_dest_slot;
          queue_set[0] <= task_set;
          queue_scale[0] <= task_scale;
          queue_age[0] <= '0;
        end else begin
          queue_valid[1] <= 1'b1;
          queue_update[1] <= task_update;
          queue_lower[1] <= task_lower;
          queue_tile[1] <= task_tile;
          queue_buffer[1] <= task_buffer;
          queue_slot[1] <= task_dest_slot;
          queue_set[1] <= task_set;
          queue_scale[1] <= task_scale;
          queue_age[1] <= '0;
        end
      end
    end
  end

  // write buffer state
  logic         entry_valid [2];
  logic         entry_update [2];
  logic [5:0]   entry_tile [2];
  logic         entry_buffer [2];
  logic [2:0]   entry_slot [2];
  logic signed [9:0] entry_exp [2];
  logic         entry_nonzero [2];
  logic [2:0]   entry_fills [2];
  logic [3:0]   entry_bank_count [2];
  logic [3:0]   entry_panel_count [2];
  logic         older;
  logic         bank_entry;
  logic         panel_entry;
  logic         column_valid;
  logic         column_entry;
  logic [1:0]   bank_done;
  logic [1:0]   panel_done;
  logic [1:0]   complete;

  for (genvar e = 0; e < 2; e++) begin : g_entry_done
    assign bank_done[e] = entry_bank_count[e] == 4'd8 && !(bank_req && bank_entry == e);
    assign panel_done[e] = entry_update[e]
                           || (entry_panel_count[e] == 4'd8 && !(column_valid && column_entry == e)
                               && !(panel_req && panel_entry == e));
    assign complete[e] = entry_valid[e] && entry_fills[e] == 3'd4 && bank_done[e] && panel_done[e];
  end

  // a buffered panel tile counts as a waiting write until its last panel word is granted
  always_comb begin
    panel_waiting = '0;
    for (int e = 0; e < 2; e++) begin
      if (entry_valid[e] && !panel_done[e]) begin
        panel_waiting[entry_buffer[e]] = 1'b1;
      end
    end
  end

  // readout sequence, counted from the magnitude request
  logic       readout_on;
  logic [3:0] readout_count;
  logic       readout_set;
  logic       readout_lower;
  logic       readout_entry;
  logic [9:0] readout_scale;
  logic       readout_start;
  logic       free_entry;
  logic [RD_LOWER:0] readout_ctl;
  logic [5:0] readout_shift;
  logic [5:0] mag_least;
  logic       fill_entry;
  logic [1:0] fill_column;

  assign free_entry = entry_valid[0];
  assign readout_start = queue_valid[0] && queue_age[0] >= AGE_BITS'(READOUT_AGE)
                         && (!entry_valid[0] || !entry_valid[1])
                         && (!readout_on || readout_count == 4'd9);
  assign queue_pop = readout_start;

  always_comb begin
    mag_least = mag_nw;
    if (mag_ne < mag_least) begin
      mag_least = mag_ne;
    end
    if (mag_sw < mag_least) begin
      mag_least = mag_sw;
    end
    if (mag_se < mag_least) begin
      mag_least = mag_se;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      readout_on <= 1'b0;
      readout_count <= '0;
      readout_set <= 1'b0;
      readout_lower <= 1'b0;
      readout_entry <= 1'b0;
      readout_scale <= '0;
      readout_ctl <= '0;
      readout_shift <= '0;
      set_free <= 2'b11;
      fill_entry <= 1'b0;
    end else begin
      readout_ctl <= '0;
      if (readout_start) begin
        readout_on <= 1'b1;
        readout_count <= '0;
        readout_set <= queue_set[0];
        readout_lower <= queue_lower[0];
        readout_entry <= free_entry;
        readout_scale <= queue_scale[0];
        readout_ctl[RD_MAG] <= 1'b1;
        readout_ctl[RD_SET] <= queue_set[0];
        readout_ctl[RD_LOWER] <= queue_lower[0];
      end else if (readout_on) begin
        readout_count <= readout_count + 4'd1;
        readout_on <= readout_count != 4'd9;
      end

      // res_mag of all four partitions is in the channel registers 5 cycles after the request
      if (readout_on && readout_count == 4'd5) begin
        readout_shift <= 6'd24 - mag_least;
        fill_entry <= readout_entry;
      end
      if (readout_on && readout_count >= 4'd5 && readout_count <= 4'd8) begin
        readout_ctl[RD_READ] <= 1'b1;
        readout_ctl[RD_SET] <= readout_set;
        readout_ctl[RD_LOWER] <= readout_lower;
        readout_ctl[RD_COL +: 2] <= 2'(readout_count - 4'd5);
      end

      // the set is free once its last read request is in the channel registers
      if (slot_go) begin
        set_free[task_set] <= 1'b0;
      end
      if (readout_on && readout_count == 4'd9) begin
        set_free[readout_set] <= 1'b1;
      end
    end
  end

  // rd_ctl and rd_shift channel registers, one copy beside each partition. The row half and
  // column group bits name the partition's place in the grid and are tied off.
  logic [RD_LOWER:0] rd_request_nw;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_request_nw <= '0;
    end else begin
      rd_request_nw <= readout_ctl[RD_LOWER:0];
    end
  end

  assign rd_ctl_nw[RD_LOWER:0] = rd_request_nw;
  assign rd_ctl_nw[RD_ROW_HALF] = 1'b0;
  assign rd_ctl_nw[RD_COL_GROUP] = 1'b0;

  logic [RD_LOWER:0] rd_request_ne;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_request_ne <= '0;
    end else begin
      rd_request_ne <= readout_ctl[RD_LOWER:0];
    end
  end

  assign rd_ctl_ne[RD_LOWER:0] = rd_request_ne;
  assign rd_ctl_ne[RD_ROW_HALF] = 1'b0;
  assign rd_ctl_ne[RD_COL_GROUP] = 1'b1;

  logic [RD_LOWER:0] rd_request_sw;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_request_sw <= '0;
    end else begin
      rd_request_sw <= readout_ctl[RD_LOWER:0];
    end
  end

  assign rd_ctl_sw[RD_LOWER:0] = rd_request_sw;
  assign rd_ctl_sw[RD_ROW_HALF] = 1'b1;
  assign rd_ctl_sw[RD_COL_GROUP] = 1'b0;

  logic [RD_LOWER:0] rd_request_se;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_request_se <= '0;
    end else begin
      rd_request_se <= readout_ctl[RD_LOWER:0];
    end
  end

  assign rd_ctl_se[RD_LOWER:0] = rd_request_se;
  assign rd_ctl_se[RD_ROW_HALF] = 1'b1;
  assign rd_ctl_se[RD_COL_GROUP] = 1'b1;

  (* keep *)
  always_ff @(posedge core_clk) begin
    rd_shift_nw <= readout_shift;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    rd_shift_ne <= readout_shift;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    rd_shift_sw <= readout_shift;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    rd_shift_se <= readout_shift;
  end

  // result columns: one local column gives a tile column from NW and SW and one from NE and SE
  logic         fill;
  logic [2:0]   fill_west;
  logic [2:0]   fill_east;
  logic [127:0] entry_data [2][8];

  assign fill = &res_valid;
  assign fill_west = tile_column(fill_column, 1'b0);
  assign fill_east = tile_column(fill_column, 1'b1);

  // Each buffered column has its own clock gate, so the 2048 flops need no load multiplexers
  for (genvar e = 0; e < 2; e++) begin : g_buffer
    for (genvar c = 0; c < 8; c++) begin : g_column
      logic         load;
      logic         gated_clk;
      logic [127:0] data;

      if (!column_group(3'(c))) begin : g_west
        assign load = fill && fill_entry == e && fill_west == c;

        always_ff @(posedge gated_clk) begin
          data <= {res_sw, res_nw};
        end
      end else begin : g_east
        assign load = fill && fill_entry == e && fill_east == c;

        always_ff @(posedge gated_clk) begin
          data <= {res_se, res_ne};
        end
      end

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (load),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      assign entry_data[e][c] = data;
    end
  end

  // Bank writes take one column a cycle. Panel writes take one column into a column register
  // every four words. Both read the buffer through one column multiplexer, and the panel side
  // has it first, so a bank write waits at most a cycle.
  logic [1:0]   bank_wants;
  logic [1:0]   panel_wants;
  logic         bank_next;
  logic         panel_next;
  logic         bank_load;
  logic         panel_load;
  logic         column_fetch;
  logic         read_entry;
  logic [2:0]   read_column;
  logic [127:0] read_data;
  logic [127:0] panel_column;
  logic [1:0]   column_word;
  logic         column_last;
  logic [2:0]   column_index;
  logic         bank_clk;
  logic         panel_column_clk;

  // A column is in the buffer once its local column has been read, so the writes follow the
  // readout instead of waiting for the whole tile.
  for (genvar e = 0; e < 2; e++) begin : g_wants
    assign bank_wants[e] = entry_valid[e] && entry_bank_count[e] != 4'd8
                           && entry_fills[e] > {1'b0, local_column(entry_bank_count[e][2:0])};
    assign panel_wants[e] = entry_valid[e] && !entry_update[e] && entry_panel_count[e] != 4'd8
                            && entry_fills[e] > {1'b0, local_column(entry_panel_count[e][2:0])};
  end

  assign bank_next = bank_wants[older] ? older : !older;
  assign panel_next = panel_wants[older] ? older : !older;

  // the column register hands its four words to the panel request register
  assign panel_load = (!panel_req || panel_gnt) && column_valid;
  assign column_last = panel_load && column_word == 2'd3;
  assign column_fetch = |panel_wants && (!column_valid || column_last);
  assign bank_load = (!bank_req || bank_gnt) && |bank_wants && !column_fetch;

  assign read_entry = column_fetch ? panel_next : bank_next;
  assign read_column = column_fetch ? entry_panel_count[panel_next][2:0]
                                    : entry_bank_count[bank_next][2:0];
  assign read_data = entry_data[read_entry][read_column];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_req <= 1'b0;
      bank_entry <= 1'b0;
      bank_addr <= '0;
      panel_req <= 1'b0;
      panel_entry <= 1'b0;
      panel_buffer <= 1'b0;
      panel_addr <= '0;
      column_valid <= 1'b0;
      column_entry <= 1'b0;
      column_word <= '0;
      column_index <= '0;
    end else begin
      if (bank_load) begin
        bank_req <= 1'b1;
        bank_entry <= bank_next;
        bank_addr <= {entry_tile[bank_next], entry_bank_count[bank_next][2:0]};
      end else if (bank_gnt) begin
        bank_req <= 1'b0;
      end

      if (column_fetch) begin
        column_valid <= 1'b1;
        column_entry <= panel_next;
        column_index <= entry_panel_count[panel_next][2:0];
        column_word <= '0;
      end else if (panel_load) begin
        column_valid <= !column_last;
        column_word <= column_word + 2'd1;
      end

      if (panel_load) begin
        panel_req <= 1'b1;
        panel_entry <= column_entry;
        panel_buffer <= entry_buffer[column_entry];
        panel_addr <= {entry_slot[column_entry], column_index, column_word};
      end else if (panel_gnt) begin
        panel_req <= 1'b0;
      end
    end
  end

  // gated data registers of both write paths
  clock_gate u_bank_gate (
    .clk         (core_clk),
    .enable      (bank_load),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_wdata <= read_data;
  end

  clock_gate u_panel_column_gate (
    .clk         (core_clk),
    .enable      (column_fetch),
    .test_enable (test_mode),
    .gated_clk   (panel_column_clk)
  );

  always_ff @(posedge panel_column_clk) begin
    panel_column <= read_data;
  end

  always_ff @(posedge core_clk) begin
    if (panel_load) begin
      panel_wdata <= panel_column[32*column_word +: 32];
    end
  end

  // entry bookkeeping
  logic       finish;
  logic       finish_entry;
  logic [7:0] finish_exp;

  assign finish = complete[0] || complete[1];
  assign finish_entry = complete[older] ? older : !older;

  // The sequencer sees the tile in the cycle of its last write's end, one cycle before the
  // exponent flop holds the new value, which no task can read that early.
  assign tile_written = finish;
  assign tile_written_index = entry_tile[finish_entry];

  always_comb begin
    if (!entry_nonzero[finish_entry]) begin
      finish_exp = EXP_ZERO;
    end else if (entry_exp[finish_entry] > 10'sd127) begin
      finish_exp = 8'sd127;
    end else if (entry_exp[finish_entry] < -10'sd127) begin
      finish_exp = -8'sd127;
    end else begin
      finish_exp = 8'(entry_exp[finish_entry]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      older <= 1'b0;
      fill_column <= '0;
      exp_we <= 1'b0;
      exp_tile <= '0;
      exp_value <= '0;
      for (int e = 0; e < 2; e++) begin
        entry_valid[e] <= 1'b0;
        entry_update[e] <= 1'b0;
        entry_tile[e] <= '0;
        entry_buffer[e] <= 1'b0;
        entry_slot[e] <= '0;
        entry_exp[e] <= '0;
        entry_nonzero[e] <= 1'b0;
        entry_fills[e] <= '0;
        entry_bank_count[e] <= '0;
        entry_panel_count[e] <= '0;
      end
    end else begin
      exp_we <= finish;
      if (finish) begin
        exp_tile <= entry_tile[finish_entry];
        exp_value <= finish_exp;
        entry_valid[finish_entry] <= 1'b0;
      end

      if (readout_start) begin
        entry_valid[free_entry] <= 1'b1;
        entry_update[free_entry] <= queue_update[0];
        entry_tile[free_entry] <= queue_tile[0];
        entry_buffer[free_entry] <= queue_buffer[0];
        entry_slot[free_entry] <= queue_slot[0];
        entry_nonzero[free_entry] <= 1'b0;
        entry_fills[free_entry] <= '0;
        entry_bank_count[free_entry] <= '0;
        entry_panel_count[free_entry] <= '0;
        older <= entry_valid[!free_entry] && !(finish && finish_entry != free_entry) ? !free_entry : free_entry;
      end

      if (readout_on && readout_count == 4'd5) begin
        entry_exp[readout_entry] <= $signed(readout_scale) + 10'sd24 - $signed({4'd0, mag_least});
        fill_column <= '0;
      end

      if (fill) begin
        fill_column <= fill_column + 2'd1;
        entry_fills[fill_entry] <= entry_fills[fill_entry] + 3'd1;
        if (|{res_nw, res_ne, res_sw, res_se}) begin
          entry_nonzero[fill_entry] <= 1'b1;
        end
      end

      if (bank_load) begin
        entry_bank_count[bank_next] <= entry_bank_count[bank_next] + 4'd1;
      end
      if (column_fetch) begin
        entry_panel_count[panel_next] <= entry_panel_count[panel_next] + 4'd1;
      end
    end
  end

endmodule
