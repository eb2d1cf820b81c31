// Radix-4 Booth digits of a 16-bit multiplier, negated on request
module booth_encode (
  input  logic [15:0] multiplier,
  input  logic        negate,
  output logic [7:0]  digit_negative,
  output logic [7:0]  digit_nonzero,
  output logic [7:0]  digit_two
);

  logic [16:0] bits;

  assign bits = {multiplier, 1'b0};

  // Flipping the sign of every digit negates the product, so the accumulate stage never has to.
  // A zero digit with its sign set still gives a zero partial product.
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      digit_nonzero[digit] = (bits[2*digit+2] ^ bits[2*digit+1]) | (bits[2*digit+1] ^ bits[2*digit]);
      digit_two[digit] = (bits[2*digit+2] ^ bits[2*digit+1]) & ~(bits[2*digit+1] ^ bits[2*digit]);
      digit_negative[digit] = bits[2*digit+2] ^ negate;
    end
  end

endmodule
