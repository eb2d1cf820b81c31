// Factor multiplier: column sums, column scaling and the root residual
//
// Every operation, the root residual included, enters from the issue register. The product stage
// reduces a * b + addend to a carry-save pair and, for a sum term, compresses it into the
// carry-save accumulator. The add stage resolves either the finished sum or a single product,
// finds its leading bit and rounds a scaled entry to a 28-bit factor entry, and the last stage
// truncates a sum to a 29-bit mantissa and its exponent.
module diag_factor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        clear,

  // issue register
  input  logic        issue_valid,
  input  logic        issue_term,
  input  logic signed [28:0] issue_a,
  input  logic signed [28:0] issue_b,
  input  logic        issue_negate,
  input  logic [59:0] issue_addend,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic [1:0]  issue_dest,
  input  logic [2:0]  issue_row,
  input  logic [2:0]  issue_column,
  input  logic [4:0]  issue_shift,
  input  logic        issue_saturate,
  input  logic        issue_zero,
  input  logic        issue_residual,

  // scaled entry
  output logic        lambda_valid,
  output logic [2:0]  lambda_row,
  output logic [2:0]  lambda_column,
  output logic [27:0] lambda_value,

  // finished sum
  output logic        sum_valid,
  output logic [1:0]  sum_dest,
  output logic [2:0]  sum_row,
  output logic [2:0]  sum_column,
  output logic        sum_positive,
  output logic [28:0] sum_mant,
  output logic signed [6:0] sum_exponent,
  output logic [27:0] pivot_mant,
  output logic signed [5:0] pivot_half,

  output logic        residual_valid,
  output logic [59:0] residual,

  output logic        busy
);

  localparam logic [1:0] DEST_PIVOT = 2'd0;

  // Product stage
  logic [59:0] product_sum;
  logic [59:0] product_carry;

  diag_booth #(
    .A_WIDTH (29),
    .B_WIDTH (29),
    .P_WIDTH (60)
  ) u_booth (
    .a      (issue_a),
    .b      (issue_b),
    .negate (issue_negate),
    .addend (issue_addend),
    .sum    (product_sum),
    .carry  (product_carry)
  );

  // Accumulate, 4:2 into the carry-save pair. A first term compresses its product with a zero
  // accumulator, which gives another pair of the same sum and keeps the select off the end of the
  // tree. Every operation other than a sum term comes with issue_first set, so the add stage takes
  // next_sum and next_carry as they are.
  logic [59:0] accumulator_sum;
  logic [59:0] accumulator_carry;
  logic [59:0] kept_sum;
  logic [59:0] kept_carry;
  logic [59:0] level_sum;
  logic [59:0] level_carry;
  logic [59:0] next_sum;
  logic [59:0] next_carry;
  logic        take_term;

  assign take_term = issue_valid && issue_term;
  assign kept_sum = accumulator_sum & {60{!issue_first}};
  assign kept_carry = accumulator_carry & {60{!issue_first}};
  assign level_sum = kept_sum ^ kept_carry ^ product_sum;
  assign level_carry = ((kept_sum & kept_carry) | (kept_sum & product_sum)
                      | (kept_carry & product_sum)) << 1;
  assign next_sum = level_sum ^ level_carry ^ product_carry;
  assign next_carry = ((level_sum & level_carry) | (level_sum & product_carry)
                       | (level_carry & product_carry)) << 1;

  logic accumulator_clk;

  clock_gate u_accumulator_gate (
    .clk         (core_clk),
    .enable      (take_term),
    .test_enable (test_mode),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_sum <= next_sum;
    accumulator_carry <= next_carry;
  end

  // Add stage input
  logic        add_valid;
  logic        add_term;
  logic        add_residual;
  logic [59:0] add_sum;
  logic [59:0] add_carry;
  logic [1:0]  add_dest;
  logic [2:0]  add_row;
  logic [2:0]  add_column;
  logic [4:0]  add_shift;
  logic        add_saturate;
  logic        add_zero;
  logic        add_negative;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= !clear && issue_valid && (!issue_term || issue_last);
    end
  end

  always_ff @(posedge core_clk) begin
    add_residual <= issue_residual;
    add_term <= issue_term;
    add_sum <= next_sum;
    add_carry <= next_carry;
    add_dest <= issue_dest;
    add_row <= issue_row;
    add_column <= issue_column;
    add_shift <= issue_shift;
    add_saturate <= issue_saturate;
    add_zero <= issue_zero;
    add_negative <= issue_a[28];
  end

  // Add stage
  logic [59:0] total_next;
  logic [59:0] total;
  logic        last_valid;
  logic        last_term;
  logic        last_residual;
  logic [1:0]  last_dest;
  logic [2:0]  last_row;
  logic [2:0]  last_column;
  logic [27:0] last_entry;

  diag_prefix_add #(.WIDTH(60)) u_total_add (
    .a   (add_sum),
    .b   (add_carry),
    .sum (total_next)
  );

  // Significant bits of the sum, for the 29-bit window of the last stage
  logic [5:0]  top_bit;
  logic        has_bits;
  logic [5:0]  window_shift_next;
  logic [5:0]  window_shift;
  logic        last_has_bits;

  diag_leading #(.WIDTH(59)) u_leading (
    .value    (total_next[58:0] ^ {59{total_next[59]}}),
    .found    (has_bits),
    .position (top_bit)
  );

  // A pivot takes an even exponent, so its shift rounds up to even
  always_comb begin
    window_shift_next = has_bits ? top_bit + 6'd1 : 6'd0;
    if (add_dest == DEST_PIVOT && window_shift_next[0]) begin
      window_shift_next = window_shift_next + 6'd1;
    end
  end

  // Scaled entry: the rounding half went in as the addend, so only the shift and saturation remain.
  // It is formed from the resolved sum in this stage and leaves from a register, because the
  // entry goes to every row of the factor store.
  logic signed [32:0] scaled;
  logic [27:0] scaled_entry;

  assign scaled = 33'(signed'(total_next) >>> 27) >>> add_shift;

  always_comb begin
    if (add_saturate) begin
      scaled_entry = add_negative ? 28'h8000000 : 28'h7ffffff;
    end else if (add_zero) begin
      scaled_entry = '0;
    end else if (scaled > 33'sh7ffffff) begin
      scaled_entry = 28'h7ffffff;
    end else if (scaled < -33'sh8000000) begin
      scaled_entry = 28'h8000000;
    end else begin
      scaled_entry = scaled[27:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= add_valid && !clear;
    end
  end

  always_ff @(posedge core_clk) begin
    total <= total_next;
    window_shift <= window_shift_next;
    last_has_bits <= has_bits;
    last_term <= add_term;
    last_residual <= add_residual;
    last_dest <= add_dest;
    last_row <= add_row;
    last_column <= add_column;
    last_entry <= scaled_entry;
  end

  assign lambda_valid = last_valid && !last_term && !last_residual;
  assign lambda_row = last_row;
  assign lambda_column = last_column;
  assign lambda_value = last_entry;

  // Finished sum: a 29-bit window at the top
  logic [87:0] extended;
  logic [87:0] window;

  assign extended = {total, 28'b0};
  assign window = 88'(signed'(extended) >>> window_shift);

  assign sum_valid = last_valid && last_term;
  assign sum_dest = last_dest;
  assign sum_row = last_row;
  assign sum_column = last_column;
  assign sum_positive = !total[59] && last_has_bits;
  assign sum_mant = window[28:0];
  assign sum_exponent = 7'(window_shift) - 7'sd28;
  assign pivot_mant = window[27:0];
  assign pivot_half = 6'(sum_exponent >>> 1);

  assign residual_valid = last_valid && last_residual;
  assign residual = total;

  assign busy = issue_valid || add_valid || last_valid;

endmodule
