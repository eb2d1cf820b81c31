// Operand reads and the channel registers that feed the four partitions. A slot reads one column
// of A on bank port 1 in each cycle of accumulator 0, and B in every cycle, a word pair on both
// panel ports at MAC_COLS = 2 or one word on panel port 1 at MAC_COLS = 1. The preloads of the
// task chosen next use the odd cycles, starting 3 cycles after the choice. Read data goes from the
// capture registers at the SRAM pins through one channel register to the partition pins, so a
// read in cycle X is at the pins in X + 3.
module operand_dist
  import chol_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  // task from task_seq
  input  logic                task_choose,
  input  logic                task_update,
  input  logic [5:0]          task_tile,
  input  logic [5:0]          task_a_tile,
  input  logic [5:0]          task_b_tile,
  input  logic                task_buffer,
  input  logic [2:0]          task_b_slot,
  input  logic                task_set,
  input  logic                slot_go,
  output logic [9:0]          task_scale,

  // exponents
  output logic [5:0]          exp_tile,
  input  logic [7:0]          exp_value,
  input  logic [7:0]          w_exp0,
  input  logic [7:0]          w_exp1,

  // bank port 1
  output logic                bank_read,
  output logic [8:0]          bank_read_addr,
  input  logic [127:0]        bank_read_data,

  // panel B reads
  output logic                panel_read,
  output logic                panel_read_buffer,
  output logic [7:0]          panel_read_addr,
  input  logic [MAC_COLS*32-1:0] panel_read_data,

  // partition pins
  output logic [63:0]         op_a_nw,
  output logic [63:0]         op_a_ne,
  output logic [63:0]         op_a_sw,
  output logic [63:0]         op_a_se,
  output logic [MAC_COLS*16-1:0] op_b_nw,
  output logic [MAC_COLS*16-1:0] op_b_ne,
  output logic [MAC_COLS*16-1:0] op_b_sw,
  output logic [MAC_COLS*16-1:0] op_b_se,
  output logic [OP_CTL_W-1:0] op_ctl_nw,
  output logic [OP_CTL_W-1:0] op_ctl_ne,
  output logic [OP_CTL_W-1:0] op_ctl_sw,
  output logic [OP_CTL_W-1:0] op_ctl_se
);

  // next task, taken the cycle after its choice
  logic       next_update;
  logic [5:0] next_tile;
  logic [5:0] next_a_tile;
  logic [5:0] next_b_tile;
  logic       next_buffer;
  logic [2:0] next_b_slot;
  logic       next_set;
  logic [4:0] next_age;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_update <= 1'b0;
      next_tile <= '0;
      next_a_tile <= '0;
      next_b_tile <= '0;
      next_buffer <= 1'b0;
      next_b_slot <= '0;
      next_set <= 1'b0;
      next_age <= '1;
    end else if (task_choose) begin
      next_update <= task_update;
      next_tile <= task_tile;
      next_a_tile <= task_a_tile;
      next_b_tile <= task_b_tile;
      next_buffer <= task_buffer;
      next_b_slot <= task_b_slot;
      next_set <= task_set;
      next_age <= '0;
    end else if (next_age != '1) begin
      next_age <= next_age + 5'd1;
    end
  end

  // exponents of A, B and C in the three cycles after that, then the alignment
  logic signed [7:0] exp_a;
  logic signed [7:0] exp_b;
  logic signed [7:0] exp_c;
  logic signed [9:0] align_raw;
  logic signed [5:0] next_shift;
  logic [4:0]        next_excess;
  logic signed [9:0] next_scale;

  always_comb begin
    case (next_age)
      5'd0: exp_tile = next_a_tile;
      5'd1: exp_tile = next_b_tile;
      default: exp_tile = next_tile;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (next_age == 5'd0) begin
      exp_a <= exp_value;
    end
    if (next_age == 5'd1) begin
      if (next_update) begin
        exp_b <= exp_value;
      end else begin
        exp_b <= next_buffer ? w_exp1 : w_exp0;
      end
    end
    if (next_age == 5'd2) begin
      exp_c <= exp_value;
    end
  end

  assign align_raw = 10'(exp_c) - 10'(exp_a) - 10'(exp_b);

  // The preload shift is capped at ALIGN_MAX so that the aligned C stays below 2^38, and A takes
  // the excess (all of A is rounded away from 16 on). The product scale is then e(C) - ALIGN_MAX.
  always_ff @(posedge core_clk) begin
    if (next_age == 5'd3) begin
      if (!next_update) begin
        next_shift <= '0;
        next_excess <= '0;
        next_scale <= 10'(exp_a) + 10'(exp_b);
      end else if (align_raw > 10'(ALIGN_MAX)) begin
        next_shift <= 6'(ALIGN_MAX);
        next_excess <= align_raw > 10'(ALIGN_MAX + 16) ? 5'd16 : 5'(align_raw - 10'(ALIGN_MAX));
        next_scale <= 10'(exp_c) - 10'(ALIGN_MAX);
      end else if (align_raw < 10'(ALIGN_MIN)) begin
        next_shift <= 6'(ALIGN_MIN);
        next_excess <= '0;
        next_scale <= 10'(exp_a) + 10'(exp_b);
      end else begin
        next_shift <= 6'(align_raw);
        next_excess <= '0;
        next_scale <= 10'(exp_a) + 10'(exp_b);
      end
    end
  end

  assign task_scale = next_scale;

  // current slot
  localparam int CYCLE_BITS = $clog2(SLOT_CYCLES);
  localparam logic [CYCLE_BITS-1:0] SLOT_LAST = CYCLE_BITS'(SLOT_CYCLES - 1);

  logic                  slot_on;
  logic [CYCLE_BITS-1:0] slot_cycle;
  logic [5:0]            slot_a_tile;
  logic                  slot_buffer;
  logic [2:0]            slot_b_slot;
  logic                  slot_set;
  logic                  slot_update;
  logic [4:0]            slot_excess;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_on <= 1'b0;
      slot_cycle <= '0;
      slot_a_tile <= '0;
      slot_buffer <= 1'b0;
      slot_b_slot <= '0;
      slot_set <= 1'b0;
      slot_update <= 1'b0;
      slot_excess <= '0;
    end else if (slot_go) begin
      slot_on <= 1'b1;
      slot_cycle <= '0;
      slot_a_tile <= next_a_tile;
      slot_buffer <= next_buffer;
      slot_b_slot <= next_b_slot;
      slot_set <= next_set;
      slot_update <= next_update;
      slot_excess <= next_excess;
    end else if (slot_on) begin
      slot_on <= slot_cycle != SLOT_LAST;
      slot_cycle <= slot_cycle + 1'b1;
    end
  end

  // reads of the coming cycle
  logic                        issue_slot;
  logic [CYCLE_BITS-1:0]       issue_cycle;
  logic [2:0]                  issue_column;
  logic [ACCUMULATOR_BITS-1:0] issue_index;
  logic [5:0]                  issue_a_tile;
  logic                        issue_buffer;
  logic [2:0]                  issue_b_slot;
  logic                        issue_set;
  logic                        issue_update;
  logic [4:0]                  issue_excess;
  logic                        issue_a;
  logic                        issue_preload;
  logic [2:0]                  preload_column;

  assign issue_slot = slot_go || (slot_on && slot_cycle != SLOT_LAST);
  assign issue_cycle = slot_go ? '0 : slot_cycle + 1'b1;
  assign issue_column = issue_cycle[CYCLE_BITS-1 -: 3];
  assign issue_index = issue_cycle[ACCUMULATOR_BITS-1:0];
  assign issue_a_tile = slot_go ? next_a_tile : slot_a_tile;
  assign issue_buffer = slot_go ? next_buffer : slot_buffer;
  assign issue_b_slot = slot_go ? next_b_slot : slot_b_slot;
  assign issue_set = slot_go ? next_set : slot_set;
  assign issue_update = slot_go ? next_update : slot_update;
  assign issue_excess = slot_go ? next_excess : slot_excess;
  assign issue_a = issue_slot && issue_index == '0;

  // preload of column m in cycle choice + 3 + 2m
  assign issue_preload = next_update && next_age[0] && next_age <= 5'd15;
  assign preload_column = next_age[3:1];

  // read tags travel with the read for the two cycles to the capture registers
  logic                        tag_product [3];
  logic [ACCUMULATOR_BITS-1:0] tag_index [3];
  logic                        tag_first [3];
  logic                        tag_set [3];
  logic                        tag_update [3];
  logic [4:0]                  tag_excess [3];
  logic                        tag_stage [3];
  logic [2:0]                  tag_column [3];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_read <= 1'b0;
      bank_read_addr <= '0;
      panel_read <= 1'b0;
      panel_read_buffer <= 1'b0;
      panel_read_addr <= '0;
      for (int s = 0; s < 3; s++) begin
        tag_product[s] <= 1'b0;
        tag_index[s] <= '0;
        tag_first[s] <= 1'b0;
        tag_set[s] <= 1'b0;
        tag_update[s] <= 1'b0;
        tag_excess[s] <= '0;
        tag_stage[s] <= 1'b0;
        tag_column[s] <= '0;
      end
    end else begin
      bank_read <= issue_a || issue_preload;
      if (issue_a) begin
        bank_read_addr <= {issue_a_tile, issue_column};
      end else if (issue_preload) begin
        bank_read_addr <= {next_tile, preload_column};
      end

      // word 32s + 4m + MAC_COLS x h, and its odd twin on port 1 at MAC_COLS = 2
      panel_read <= issue_slot;
      if (issue_slot) begin
        panel_read_buffer <= issue_buffer;
        panel_read_addr <= {issue_b_slot, issue_column, 2'(issue_index) << (MAC_COLS - 1)};
      end

      tag_product[0] <= issue_slot;
      tag_index[0] <= issue_index;
      tag_first[0] <= issue_column == 3'd0;
      tag_set[0] <= issue_set;
      tag_update[0] <= issue_update;
      tag_excess[0] <= issue_excess;
      tag_stage[0] <= issue_preload;
      tag_column[0] <= preload_column;
      for (int s = 1; s < 3; s++) begin
        tag_product[s] <= tag_product[s-1];
        tag_index[s] <= tag_index[s-1];
        tag_first[s] <= tag_first[s-1];
        tag_set[s] <= tag_set[s-1];
        tag_update[s] <= tag_update[s-1];
        tag_excess[s] <= tag_excess[s-1];
        tag_stage[s] <= tag_stage[s-1];
        tag_column[s] <= tag_column[s-1];
      end
    end
  end

  bank_port1_exclusive: assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                         !(issue_a && issue_preload));

  // A rounded right by the alignment excess s, per row. With the shift by s - 1 done first,
  // rounding is an increment and one more shift: (v + 2^(s-1)) >> s = ((v >> (s-1)) + 1) >> 1.
  logic [127:0] a_shifted;
  logic         a_round;
  logic [3:0]   a_shift;

  assign a_round = tag_excess[2] != '0;
  assign a_shift = 4'(tag_excess[2] - 5'd1);

  for (genvar r = 0; r < 8; r++) begin : g_a_row
    logic signed [15:0] a_value;
    logic signed [16:0] a_step;

    assign a_value = bank_read_data[16*r+15:16*r];
    assign a_step = 17'(a_value >>> a_shift) + 17'sd1;
    assign a_shifted[16*r+15:16*r] = a_round ? 16'(a_step >>> 1) : a_value;
  end

  // channel registers
  logic        stage_any;
  logic [OP_CTL_W-1:0] ctl_product;
  logic [OP_CTL_W-1:0] ctl_stage;

  assign stage_any = tag_stage[2];

  always_comb begin
    ctl_product = '0;
    ctl_product[OP_MUL] = tag_product[2];
    ctl_product[OP_ACCUMULATOR +: ACCUMULATOR_BITS] = tag_product[2] ? tag_index[2] : '0;
    ctl_product[OP_SET] = tag_product[2] && tag_set[2];
    ctl_product[OP_FIRST] = tag_product[2] && tag_first[2];
    ctl_product[OP_NEGATE] = tag_product[2] && tag_update[2];
    ctl_product[OP_PRELOAD] = tag_product[2] && tag_first[2] && tag_update[2];
  end

  always_comb begin
    ctl_stage = '0;
    ctl_stage[OP_STAGE_COL +: 2] = stage_any ? local_column(tag_column[2]) : 2'b00;
    ctl_stage[OP_STAGE_SHIFT +: 6] = stage_any ? next_shift : 6'sd0;
  end

  // Every partition has its own copy beside its pins, so identical copies must not be merged.
  // The partition takes op_a only with a product of h = 0 or its own stage flag, and op_b only
  // with a product, so these registers load in every cycle.
  localparam int B_WIDTH = MAC_COLS * 16;

  logic [127:0] a_pins;

  assign a_pins = stage_any ? bank_read_data : a_shifted;

  (* keep *)
  always_ff @(posedge core_clk) begin
    op_a_nw <= a_pins[63:0];
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    op_a_ne <= a_pins[63:0];
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    op_a_sw <= a_pins[127:64];
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    op_a_se <= a_pins[127:64];
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    op_b_nw <= panel_read_data[B_WIDTH-1:0];
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    op_b_sw <= panel_read_data[B_WIDTH-1:0];
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    op_b_ne <= panel_read_data[B_WIDTH +: B_WIDTH];
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    op_b_se <= panel_read_data[B_WIDTH +: B_WIDTH];
  end

  // the stage flag goes only to the column group that owns the preloaded column
  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_ctl_nw <= '0;
    end else begin
      op_ctl_nw <= ctl_product | ctl_stage;
      op_ctl_nw[OP_STAGE] <= stage_any && !column_group(tag_column[2]);
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_ctl_sw <= '0;
    end else begin
      op_ctl_sw <= ctl_product | ctl_stage;
      op_ctl_sw[OP_STAGE] <= stage_any && !column_group(tag_column[2]);
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_ctl_ne <= '0;
    end else begin
      op_ctl_ne <= ctl_product | ctl_stage;
      op_ctl_ne[OP_STAGE] <= stage_any && column_group(tag_column[2]);
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_ctl_se <= '0;
    end else begin
      op_ctl_se <= ctl_product | ctl_stage;
      op_ctl_se[OP_STAGE] <= stage_any && column_group(tag_column[2]);
    end
  end

endmodule
