// Reciprocal root of a normalized pivot: seed, square and correction terms
//
// A pivot mantissa D in [2^26, 2^28) gets a 12-bit seed from a chord table with interpolation,
// and its exact square goes to the factor multiplier, which returns the residual
// 2^50 - D * seed^2. The residual becomes the correction factor of a second-order step, which
// the inverse multiplier applies to the seed. The residual stays below 2^40 for every D.
module diag_root (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        clear,

  input  logic        start,
  input  logic [27:0] mant,

  output logic        square_valid,
  output logic [27:0] square_mant,
  output logic [23:0] square,
  output logic [11:0] seed,

  input  logic        residual_valid,
  input  logic [59:0] residual,

  output logic        correction_valid,
  output logic signed [28:0] correction
);

  // Pivot register, to keep the pivot window apart from the seed
  logic        pivot_valid;
  logic [27:0] pivot;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pivot_valid <= 1'b0;
    end else begin
      pivot_valid <= start && !clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      pivot <= mant;
    end
  end

  // Seed: base * 2^8 - slope * fraction, rounded to 2^-11
  logic [22:0] base;
  logic [9:0]  slope;
  logic [24:0] interpolation_sum;
  logic [24:0] interpolation_carry;
  logic [24:0] interpolation;

  diag_seed u_seed (
    .index (pivot[27:22]),
    .base  (base),
    .slope (slope)
  );

  diag_booth #(
    .A_WIDTH (11),
    .B_WIDTH (9),
    .P_WIDTH (25)
  ) u_interpolation (
    .a      ({1'b0, slope}),
    .b      ({1'b0, pivot[21:14]}),
    .negate (1'b1),
    .addend ({2'b0, base}),
    .sum    (interpolation_sum),
    .carry  (interpolation_carry)
  );

  diag_prefix_add #(.WIDTH(25)) u_interpolation_add (
    .a   (interpolation_sum),
    .b   (interpolation_carry),
    .sum (interpolation)
  );

  logic seed_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= pivot_valid && !clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pivot_valid) begin
      seed <= interpolation[22:11];
      square_mant <= pivot;
    end
  end

  // Seed squared
  logic [25:0] square_sum;
  logic [25:0] square_carry;
  logic [25:0] square_full;

  diag_booth #(
    .A_WIDTH (13),
    .B_WIDTH (13),
    .P_WIDTH (26)
  ) u_square (
    .a      ({1'b0, seed}),
    .b      ({1'b0, seed}),
    .negate (1'b0),
    .addend ('0),
    .sum    (square_sum),
    .carry  (square_carry)
  );

  diag_prefix_add #(.WIDTH(26)) u_square_add (
    .a   (square_sum),
    .b   (square_carry),
    .sum (square_full)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= seed_valid && !clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (seed_valid) begin
      square <= square_full[23:0];
    end
  end

  // Residual: its top bits squared for the second-order term
  logic [21:0] coarse_sum;
  logic [21:0] coarse_carry;
  logic [21:0] coarse_square;
  logic        terms_valid;
  logic [20:0] second_order;
  logic signed [28:0] first_order;

  diag_booth #(
    .A_WIDTH (11),
    .B_WIDTH (11),
    .P_WIDTH (22)
  ) u_coarse (
    .a      (residual[40:30]),
    .b      (residual[40:30]),
    .negate (1'b0),
    .addend ('0),
    .sum    (coarse_sum),
    .carry  (coarse_carry)
  );

  diag_prefix_add #(.WIDTH(22)) u_coarse_add (
    .a   (coarse_sum),
    .b   (coarse_carry),
    .sum (coarse_square)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= residual_valid && !clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (residual_valid) begin
      second_order <= coarse_square[20:0];
      first_order <= residual[43:15];
    end
  end

  // Correction: residual / 2^15 + 3/8 of the squared term
  logic [28:0] term_six;
  logic [28:0] term_seven;
  logic [28:0] terms_sum;
  logic [28:0] terms_carry;
  logic [28:0] correction_next;

  assign term_six = 29'(second_order >> 6);
  assign term_seven = 29'(second_order >> 7);
  assign terms_sum = first_order ^ term_six ^ term_seven;
  assign terms_carry = ((first_order & term_six) | (first_order & term_seven)
                      | (term_six & term_seven)) << 1;

  diag_prefix_add #(.WIDTH(29)) u_correction_add (
    .a   (terms_sum),
    .b   (terms_carry),
    .sum (correction_next)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= terms_valid && !clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (terms_valid) begin
      correction <= correction_next;
    end
  end

endmodule
