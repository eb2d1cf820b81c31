// Pivot multiplier: column scaling and the pivot sums
//
// A scale multiplies a 52-bit column sum by the pivot reciprocal, adds half an LSB of the scale
// shift and shifts right with saturation to a 25-bit factor entry (stages E1 to E3). A square or
// pivot term subtracts the square of a factor entry from the pivot accumulator instead. The square
// takes its operand straight from the E3 result, so the next pivot leaves E2 five cycles after
// the last digit of the reciprocal that it depends on.
module diag_pivot (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic clear,

  // issue
  input  logic issue,
  input  logic [1:0] issue_kind,
  input  logic [2:0] issue_row,
  input  logic issue_last,
  input  logic signed [51:0] issue_sum,
  input  logic [23:0] issue_root,
  input  logic signed [24:0] issue_entry,
  input  logic [5:0] scale_shift,

  // pivot accumulator
  input  logic pivot_load,
  input  logic signed [51:0] pivot_load_value,
  input  logic signed [51:0] pivot_next,

  // results
  output logic square_valid,
  output logic signed [51:0] square_pivot,
  output logic entry_valid,
  output logic [2:0] entry_row,
  output logic entry_last,
  output logic signed [24:0] entry
);

  localparam logic [1:0] KIND_SCALE = 2'd0;
  localparam logic [1:0] KIND_SQUARE = 2'd1;
  localparam logic [1:0] KIND_TERM = 2'd2;

  // E1 operands
  logic e1_valid;
  logic [1:0] e1_kind;
  logic [2:0] e1_row;
  logic e1_last;
  logic signed [51:0] e1_a;
  logic signed [24:0] e1_b;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= issue & ~clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      e1_kind <= issue_kind;
      e1_row <= issue_row;
      e1_last <= issue_last;
      case (issue_kind)
        KIND_SCALE: begin
          e1_a <= issue_sum;
          e1_b <= {1'b0, issue_root};
        end
        KIND_SQUARE: begin
          e1_a <= 52'(entry);
          e1_b <= entry;
        end
        default: begin
          e1_a <= 52'(issue_entry);
          e1_b <= issue_entry;
        end
      endcase
    end
  end

  // E1 partial products
  logic [76:0] product_sum;
  logic [76:0] product_carry;

  diag_mul #(
    .A_WIDTH(52),
    .B_WIDTH(25),
    .P_WIDTH(77)
  ) u_mul (
    .a(e1_a),
    .b(e1_b),
    .sum(product_sum),
    .carry(product_carry)
  );

  logic e2_valid;
  logic [1:0] e2_kind;
  logic [2:0] e2_row;
  logic e2_last;
  logic [76:0] e2_sum;
  logic [76:0] e2_carry;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid & ~clear;
    end
  end

  always_ff @(posedge core_clk) begin
    e2_kind <= e1_kind;
    e2_row <= e1_row;
    e2_last <= e1_last;
    e2_sum <= product_sum;
    e2_carry <= product_carry;
  end

  // E2 carry-propagate add with the rounding half or the pivot accumulator
  logic signed [51:0] pivot_sum;
  logic subtract;
  logic [76:0] addend;
  logic [76:0] sum_term;
  logic [76:0] carry_term;
  logic [76:0] partial_xor;
  logic [76:0] partial_majority;
  logic [76:0] total;

  assign subtract = (e2_kind != KIND_SCALE);
  assign addend = subtract ? 77'(pivot_sum) : (77'd1 << (scale_shift - 6'd1));
  assign sum_term = subtract ? ~e2_sum : e2_sum;
  assign carry_term = subtract ? ~e2_carry : e2_carry;
  assign partial_xor = addend ^ sum_term ^ carry_term;
  assign partial_majority = (addend & sum_term) | (addend & carry_term) | (sum_term & carry_term);

  // Subtracting both rows needs +2: one in the free LSB of the shifted carries, one as carry in
  assign total = partial_xor + {partial_majority[75:0], subtract} + 77'(subtract);

  assign square_valid = e2_valid & (e2_kind == KIND_SQUARE);
  assign square_pivot = total[51:0];

  always_ff @(posedge core_clk) begin
    if (pivot_load) begin
      pivot_sum <= pivot_load_value;
    end else if (e2_valid && e2_kind == KIND_SQUARE) begin
      pivot_sum <= pivot_next;
    end else if (e2_valid && e2_kind == KIND_TERM) begin
      pivot_sum <= total[51:0];
    end
  end

  logic e3_valid;
  logic [2:0] e3_row;
  logic e3_last;
  logic signed [76:0] e3_value;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid & (e2_kind == KIND_SCALE) & ~clear;
    end
  end

  always_ff @(posedge core_clk) begin
    e3_row <= e2_row;
    e3_last <= e2_last;
    e3_value <= total;
  end

  // E3 shift and saturate
  logic signed [76:0] scaled;

  assign scaled = e3_value >>> scale_shift;

  always_comb begin
    if (scaled > 77'sd16777215) begin
      entry = 25'sd16777215;
    end else if (scaled < -77'sd16777216) begin
      entry = -25'sd16777216;
    end else begin
      entry = scaled[24:0];
    end
  end

  assign entry_valid = e3_valid;
  assign entry_row = e3_row;
  assign entry_last = e3_last;

endmodule
