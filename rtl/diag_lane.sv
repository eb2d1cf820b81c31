// One lane of the diagonal unit
//
// The rows and columns of the tile are taken in pairs x and 7 - x, and pair p sits in lane
// p mod LANES, so every lane holds the same number of factor and inverse entries. Each row of a
// lane is one slot, and so is each column. All lanes run the same operation in the same cycle on
// their own slot and skip it where that row or column has no such entry. The 25 x 25 multiplier
// feeds the column sums of the factor (E2), the aligned inverse sums (E3) and the inverse
// products (rounded in E3). A two-stage normalizer rounds the inverse sums to 25-bit mantissas.
module diag_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4,
  localparam int SLOTS = 8 / LANES,
  localparam int SLOT_BITS = (SLOTS > 2) ? 2 : 1
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic clear,

  // tile load
  input  logic load_valid,
  input  logic [2:0] load_column,
  input  logic [127:0] load_data,
  input  logic odd,

  // multiplier issue
  input  logic [1:0] op_kind,
  input  logic [SLOT_BITS-1:0] op_slot,
  input  logic [2:0] op_row,
  input  logic [2:0] op_term,
  input  logic signed [24:0] op_broadcast,
  input  logic signed [24:0] root_mant,
  input  logic signed [9:0] root_exp,

  // inverse sum normalization issue
  input  logic sum_issue,
  input  logic [SLOT_BITS-1:0] sum_slot,
  input  logic [2:0] sum_row,

  // factor entries from the pivot multiplier
  input  logic entry_write,
  input  logic [2:0] entry_row,
  input  logic [2:0] entry_column,
  input  logic signed [24:0] entry_value,
  input  logic [2:0] column_index,

  // inverse diagonal and read-out
  input  logic diagonal_write,
  input  logic [2:0] diagonal_column,
  input  logic [2:0] inverse_column,
  input  logic [1:0] inverse_pair,

  output logic [SLOTS-1:0][51:0] row_sum,
  output logic [SLOTS-1:0][24:0] term_entry,
  output logic [SLOTS-1:0][24:0] column_entry,
  output logic [SLOTS-1:0][9:0] column_top,
  output logic [1:0][24:0] inverse_mant,
  output logic [1:0][9:0] inverse_exp
);

  localparam logic [1:0] OP_DOT = 2'd1;
  localparam logic [1:0] OP_INVERSE_DOT = 2'd2;
  localparam logic [1:0] OP_INVERSE_FINAL = 2'd3;

  // Row or column of a slot: odd slots hold the upper member 7 - p of pair p
  function automatic logic [2:0] index_of(input int slot);
    int pair;
    pair = LANE + LANES * (slot / 2);
    return (slot % 2 == 1) ? 3'(7 - pair) : 3'(pair);
  endfunction

  function automatic logic [2:0] slot_index(input logic [SLOT_BITS-1:0] slot);
    logic [2:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == SLOT_BITS'(s)) begin
        index = index_of(s);
      end
    end
    return index;
  endfunction

  // Factor rows, a before they are scaled
  wire signed [24:0] factor [SLOTS][8];
  logic signed [15:0] loaded [SLOTS];

  for (genvar h = 0; h < SLOTS; h++) begin : g_factor_slot
    logic signed [24:0] write_value;
    logic [2:0] write_column;
    logic write_row;

    // One write value per row: the loaded a, or a scaled entry (never in the same cycle)
    assign loaded[h] = load_data[16*index_of(h) +: 16];
    assign write_value = load_valid ? 25'(loaded[h]) : entry_value;
    assign write_column = load_valid ? load_column : entry_column;
    assign write_row = load_valid || (entry_write && entry_row == index_of(h));

    for (genvar i = 0; i < 8; i++) begin : g_entry
      if (i <= index_of(h)) begin : g_stored
        logic signed [24:0] value;

        always_ff @(posedge core_clk) begin
          if (write_row && write_column == 3'(i)) begin
            value <= write_value;
          end
        end

        assign factor[h][i] = value;
      end else begin : g_above
        assign factor[h][i] = '0;
      end
    end

    assign term_entry[h] = factor[h][op_term];
    assign column_entry[h] = factor[h][column_index];
  end

  // Inverse columns as mantissa and exponent, zero above the diagonal
  wire signed [24:0] inverse_m [SLOTS][8];
  wire signed [9:0] inverse_e [SLOTS][8];
  logic signed [9:0] top [SLOTS];

  logic final_write;
  logic [SLOT_BITS-1:0] final_slot;
  logic [2:0] final_row;
  logic signed [24:0] final_mant;
  logic signed [9:0] final_exp;

  for (genvar h = 0; h < SLOTS; h++) begin : g_inverse_slot
    logic diagonal_here;
    logic signed [24:0] write_mant;
    logic signed [9:0] write_exp;
    logic [2:0] write_row;
    logic write_column;

    // One write per column: the diagonal from the root, or a rounded product (never together)
    assign diagonal_here = diagonal_write && diagonal_column == index_of(h);
    assign write_mant = diagonal_here ? root_mant : final_mant;
    assign write_exp = diagonal_here ? root_exp : final_exp;
    assign write_row = diagonal_here ? index_of(h) : final_row;
    assign write_column = diagonal_here || (final_write && final_slot == SLOT_BITS'(h));

    for (genvar i = 0; i < 8; i++) begin : g_entry
      if (i >= index_of(h)) begin : g_stored
        logic signed [24:0] mant;
        logic signed [9:0] exp;

        always_ff @(posedge core_clk) begin
          if (write_column && write_row == 3'(i)) begin
            mant <= write_mant;
            exp <= write_exp;
          end
        end

        assign inverse_m[h][i] = mant;
        assign inverse_e[h][i] = exp;
      end else begin : g_above
        assign inverse_m[h][i] = '0;
        assign inverse_e[h][i] = '0;
      end
    end

    // Largest exponent of the nonzero entries so far
    always_ff @(posedge core_clk) begin
      if (diagonal_here || (write_column && write_mant != '0 && write_exp > top[h])) begin
        top[h] <= write_exp;
      end
    end

    assign column_top[h] = top[h];
  end

  // Two inverse read ports: the product operand, or a row pair of one column for W
  logic [SLOT_BITS-1:0] read_slot;
  logic [2:0] read_row;
  logic [SLOT_BITS-1:0] pair_slot;
  logic pair_owned;

  always_comb begin
    pair_slot = '0;
    pair_owned = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (inverse_column == index_of(s)) begin
        pair_slot = SLOT_BITS'(s);
        pair_owned = 1'b1;
      end
    end
  end

  assign read_slot = (op_kind == OP_INVERSE_DOT) ? op_slot : pair_slot;
  assign read_row = (op_kind == OP_INVERSE_DOT) ? op_term : {inverse_pair, 1'b0};

  assign inverse_mant[0] = (pair_owned || op_kind == OP_INVERSE_DOT) ?
                           inverse_m[read_slot][read_row] : '0;
  assign inverse_exp[0] = inverse_e[read_slot][read_row];
  assign inverse_mant[1] = pair_owned ? inverse_m[pair_slot][{inverse_pair, 1'b1}] : '0;
  assign inverse_exp[1] = inverse_e[pair_slot][{inverse_pair, 1'b1}];

  // E0 operand selection
  logic active;
  logic [2:0] op_index;
  logic signed [24:0] sum_mant [SLOTS];
  logic signed [11:0] sum_exp [SLOTS];
  logic signed [11:0] top_gap;
  logic [5:0] align;

  assign op_index = slot_index(op_slot);

  always_comb begin
    case (op_kind)
      OP_DOT: active = op_index > op_row;
      OP_INVERSE_DOT: active = op_index <= op_term;
      OP_INVERSE_FINAL: active = op_index < op_row;
      default: active = 1'b0;
    endcase
  end

  // A zero entry adds a zero product, so a gap below zero is harmless and clipped
  assign top_gap = 12'(top[op_slot]) - 12'(signed'(inverse_exp[0]));
  assign align = top_gap[11] ? 6'd0 : (top_gap > 12'sd63) ? 6'd63 : top_gap[5:0];

  logic e1_valid;
  logic [1:0] e1_kind;
  logic [SLOT_BITS-1:0] e1_slot;
  logic e1_first;
  logic [5:0] e1_align;
  logic [2:0] e1_row;
  logic signed [11:0] e1_exp;
  logic signed [24:0] e1_a;
  logic signed [24:0] e1_b;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= active & ~clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (active) begin
      e1_kind <= op_kind;
      e1_slot <= op_slot;
      e1_first <= (op_term == op_index);
      e1_align <= align;
      e1_row <= op_row;
      e1_exp <= sum_exp[op_slot] + 12'(root_exp);
      case (op_kind)
        OP_DOT: begin
          e1_a <= term_entry[op_slot];
          e1_b <= op_broadcast;
        end
        OP_INVERSE_DOT: begin
          e1_a <= op_broadcast;
          e1_b <= inverse_mant[0];
        end
        default: begin
          e1_a <= sum_mant[op_slot];
          e1_b <= root_mant;
        end
      endcase
    end
  end

  // E1 partial products
  logic [51:0] product_sum;
  logic [51:0] product_carry;

  diag_mul #(
    .A_WIDTH(25),
    .B_WIDTH(25),
    .P_WIDTH(52)
  ) u_mul (
    .a(e1_a),
    .b(e1_b),
    .sum(product_sum),
    .carry(product_carry)
  );

  logic e2_valid;
  logic [1:0] e2_kind;
  logic [SLOT_BITS-1:0] e2_slot;
  logic e2_first;
  logic [5:0] e2_align;
  logic [2:0] e2_row;
  logic signed [11:0] e2_exp;
  logic [51:0] e2_sum;
  logic [51:0] e2_carry;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid & ~clear;
    end
  end

  always_ff @(posedge core_clk) begin
    e2_kind <= e1_kind;
    e2_slot <= e1_slot;
    e2_first <= e1_first;
    e2_align <= e1_align;
    e2_row <= e1_row;
    e2_exp <= e1_exp;
    e2_sum <= product_sum;
    e2_carry <= product_carry;
  end

  // E2 add: column sum minus product, product, or negated product
  logic [51:0] row_sums [SLOTS];
  logic subtract;
  logic [51:0] addend;
  logic [51:0] sum_term;
  logic [51:0] carry_term;
  logic [51:0] partial_xor;
  logic [51:0] partial_majority;
  logic [51:0] total;

  assign subtract = (e2_kind != OP_INVERSE_DOT);
  assign addend = (e2_kind == OP_DOT) ? row_sums[e2_slot] : '0;
  assign sum_term = subtract ? ~e2_sum : e2_sum;
  assign carry_term = subtract ? ~e2_carry : e2_carry;
  assign partial_xor = addend ^ sum_term ^ carry_term;
  assign partial_majority = (addend & sum_term) | (addend & carry_term) | (sum_term & carry_term);
  assign total = partial_xor + {partial_majority[50:0], subtract} + 52'(subtract);

  // Column sums: a << 32 on load and after each scale, then minus each product
  for (genvar h = 0; h < SLOTS; h++) begin : g_row_sum
    always_ff @(posedge core_clk) begin
      if (load_valid && load_column == 3'd0) begin
        row_sums[h] <= 52'(loaded[h]) << (odd ? 33 : 32);
      end else if (entry_write && entry_row == index_of(h) &&
                   4'(index_of(h)) >= 4'(entry_column) + 4'd2) begin
        row_sums[h] <= 52'(signed'(column_entry[h][15:0])) << (odd ? 33 : 32);
      end else if (e2_valid && e2_kind == OP_DOT && e2_slot == SLOT_BITS'(h)) begin
        row_sums[h] <= total;
      end
    end

    assign row_sum[h] = row_sums[h];
  end

  logic e3_valid;
  logic [1:0] e3_kind;
  logic [SLOT_BITS-1:0] e3_slot;
  logic e3_first;
  logic [5:0] e3_align;
  logic [2:0] e3_row;
  logic signed [11:0] e3_exp;
  logic signed [51:0] e3_value;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid & (e2_kind != OP_DOT) & ~clear;
    end
  end

  always_ff @(posedge core_clk) begin
    e3_kind <= e2_kind;
    e3_slot <= e2_slot;
    e3_first <= e2_first;
    e3_align <= e2_align;
    e3_row <= e2_row;
    e3_exp <= e2_exp;
    e3_value <= total;
  end

  // E3 aligned inverse sums; each product is floored to the column's largest exponent
  logic signed [52:0] inverse_sum [SLOTS];
  logic signed [52:0] inverse_next;

  assign inverse_next = (e3_first ? 53'sd0 : inverse_sum[e3_slot]) + 53'(e3_value >>> e3_align);

  for (genvar h = 0; h < SLOTS; h++) begin : g_inverse_sum
    always_ff @(posedge core_clk) begin
      if (e3_valid && e3_kind == OP_INVERSE_DOT && e3_slot == SLOT_BITS'(h)) begin
        inverse_sum[h] <= inverse_next;
      end
    end
  end

  // E3 inverse final: both factors of the product have 25 significant bits, so the negated
  // product has 47 to 49 and rounds with one of three shifts
  logic signed [51:0] final_magnitude;
  logic [1:0] final_extra;
  logic signed [25:0] final_guarded;
  logic signed [26:0] final_rounded;
  logic final_overflow;
  logic signed [11:0] final_exp_full;

  assign final_magnitude = e3_value[51] ? ~e3_value : e3_value;
  assign final_extra = final_magnitude[47] ? 2'd2 : final_magnitude[46] ? 2'd1 : 2'd0;

  always_comb begin
    case (final_extra)
      2'd2: final_guarded = e3_value[48:23];
      2'd1: final_guarded = e3_value[47:22];
      default: final_guarded = e3_value[46:21];
    endcase
  end

  assign final_rounded = (27'(final_guarded) + 27'sd1) >>> 1;
  assign final_overflow = (final_rounded == 27'sd16777216);
  assign final_exp_full = e3_exp + 12'sd22 + 12'(final_extra) + 12'(final_overflow);

  assign final_write = e3_valid & (e3_kind == OP_INVERSE_FINAL);
  assign final_slot = e3_slot;
  assign final_row = e3_row;
  assign final_mant = (e3_value == '0) ? '0 : final_overflow ? 25'sd8388608 : final_rounded[24:0];
  assign final_exp = (e3_value == '0) ? '0 : final_exp_full[9:0];

  // N1 sign-bit count of an inverse sum
  logic n1_valid;
  logic signed [52:0] n1_value;
  logic signed [11:0] n1_exp;
  logic [52:0] magnitude;
  logic [5:0] length;

  assign n1_valid = sum_issue & (slot_index(sum_slot) < sum_row);
  assign n1_value = inverse_sum[sum_slot];
  assign n1_exp = 12'(top[sum_slot]) - 12'sd16;
  assign magnitude = n1_value[52] ? ~n1_value : n1_value;

  always_comb begin
    length = '0;
    for (int i = 0; i < 52; i++) begin
      if (magnitude[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  logic n2_valid;
  logic [SLOT_BITS-1:0] n2_slot;
  logic n2_zero;
  logic [5:0] n2_bits;
  logic signed [52:0] n2_value;
  logic signed [11:0] n2_exp_in;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      n2_valid <= 1'b0;
    end else begin
      n2_valid <= n1_valid & ~clear;
    end
  end

  always_ff @(posedge core_clk) begin
    n2_slot <= sum_slot;
    n2_zero <= (n1_value == '0);
    n2_bits <= length + 6'd1;
    n2_value <= n1_value;
    n2_exp_in <= n1_exp;
  end

  // N2 round to 25 bits: bring the sign to bit 52, keep one guard bit, add one, drop it
  logic [52:0] normal;
  logic signed [26:0] rounded;
  logic overflow;
  logic signed [11:0] exp_out;

  assign normal = n2_value << (6'd53 - n2_bits);
  assign rounded = (27'(signed'(normal[52:27])) + 27'sd1) >>> 1;
  assign overflow = (rounded == 27'sd16777216);
  assign exp_out = n2_exp_in + 12'(n2_bits) - 12'sd25 + 12'(overflow);

  for (genvar h = 0; h < SLOTS; h++) begin : g_sum_result
    always_ff @(posedge core_clk) begin
      if (n2_valid && n2_slot == SLOT_BITS'(h)) begin
        sum_mant[h] <= n2_zero ? '0 : overflow ? 25'sd8388608 : rounded[24:0];
        sum_exp[h] <= n2_zero ? 12'sd0 : exp_out;
      end
    end
  end

endmodule
