// Two-stage 16x16 signed multiplier from Booth digits.
// The first stage selects the eight partial products and reduces them with four levels of
// carry-save adders. The second stage adds the sum and carry vectors into the 32-bit product.
module booth_multiplier (
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [7:0]  digit_negative,
  input  logic [7:0]  digit_nonzero,
  input  logic [7:0]  digit_two,
  output logic [31:0] product
);

  // partial products
  logic [16:0] single;
  logic [16:0] double;
  logic [7:0][16:0] partial;

  assign single = {multiplicand[15], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_partial
    assign partial[digit] = ((digit_two[digit] ? double : single) & {17{digit_nonzero[digit]}})
                          ^ {17{digit_negative[digit]}};
  end

  // Sign extension is replaced by constant ones, which fold into the top bits of each row.
  // The +1 of a negative digit goes into the free low bits of the next row, and the last one
  // into a row of its own.
  logic [8:0][31:0] rows;

  assign rows[0] = {13'b0, ~partial[0][16], partial[0][16], partial[0]};

  for (genvar digit = 1; digit < 8; digit++) begin : g_rows
    assign rows[digit] = ({14'b0, 1'b1, ~partial[digit][16], partial[digit][15:0]} << (2 * digit))
                       | ({31'b0, digit_negative[digit-1]} << (2 * digit - 2));
  end

  assign rows[8] = {17'b0, digit_negative[7], 14'b0};

  // carry-save tree, nine rows to two
  logic [31:0] sum_a, carry_a, sum_b, carry_b, sum_c, carry_c;
  logic [31:0] sum_d, carry_d, sum_e, carry_e;
  logic [31:0] sum_f, carry_f;
  logic [31:0] sum_g, carry_g;

  carry_save_adder u_level1_a (.first(rows[0]), .second(rows[1]), .third(rows[2]), .sum(sum_a), .carry(carry_a));
  carry_save_adder u_level1_b (.first(rows[3]), .second(rows[4]), .third(rows[5]), .sum(sum_b), .carry(carry_b));
  carry_save_adder u_level1_c (.first(rows[6]), .second(rows[7]), .third(rows[8]), .sum(sum_c), .carry(carry_c));

  carry_save_adder u_level2_d (.first(sum_a), .second(carry_a), .third(sum_b), .sum(sum_d), .carry(carry_d));
  carry_save_adder u_level2_e (.first(carry_b), .second(sum_c), .third(carry_c), .sum(sum_e), .carry(carry_e));

  carry_save_adder u_level3_f (.first(sum_d), .second(carry_d), .third(sum_e), .sum(sum_f), .carry(carry_f));

  carry_save_adder u_level4_g (.first(sum_f), .second(carry_f), .third(carry_e), .sum(sum_g), .carry(carry_g));

  // stage 1
  logic [31:0] sum_held;
  logic [31:0] carry_held;

  always_ff @(posedge clk) begin
    sum_held <= sum_g;
    carry_held <= carry_g;
  end

  // stage 2
  always_ff @(posedge clk) begin
    product <= sum_held + carry_held;
  end

endmodule
