// Rounds one accumulator to a saturated 16-bit mantissa, or to zero where it is ignored.
// The first cycle cuts a 17-bit window that keeps the rounding bit and checks that every bit
// above it is a copy of the sign. After the register the second adds the rounding bit and
// saturates.
module readout_round (
  input  logic        clk,
  input  logic [39:0] value,
  input  logic [5:0]  shift,
  input  logic        ignore,
  output logic [15:0] rounded
);

  // The window starts at bit shift - 1. Adding 32 (inverting the sign bit) makes the shift
  // amount unsigned for the padded value, whose 33 zeros cover shifts down to -15.
  // The largest step goes first, so that each later step is narrower.
  logic [5:0]       window_start;
  logic [6:0][72:0] shifted;
  logic [16:0]      window;

  assign window_start = {~shift[5], shift[4:0]};
  assign shifted[6] = {value, 33'b0};

  for (genvar level = 5; level >= 0; level--) begin : g_step
    assign shifted[level] = window_start[level] ? shifted[level+1] >> (1 << level) : shifted[level+1];
  end

  assign window = shifted[0][16:0];

  // bits from shift + 15 up must equal the sign
  logic signed [5:0] signed_shift;
  logic signed [6:0] sign_start;
  logic [39:0]       sign_field;
  logic              overflow;

  assign signed_shift = shift;
  assign sign_start = signed_shift + 7'sd15;
  assign sign_field = sign_start[6] ? '1 : {40{1'b1}} << sign_start[5:0];

  assign overflow = |((value ^ {40{value[39]}}) & sign_field);

  // stage
  logic [16:0] window_held;
  logic        overflow_held;
  logic        negative_held;
  logic        ignore_held;

  always_ff @(posedge clk) begin
    window_held <= window;
    overflow_held <= overflow;
    negative_held <= value[39];
    ignore_held <= ignore;
  end

  // round half up and saturate
  logic [15:0] nearest;

  assign nearest = window_held[16:1] + {15'b0, window_held[0]};

  always_comb begin
    if (ignore_held) begin
      rounded = '0;
    end else if (overflow_held) begin
      rounded = negative_held ? 16'h8000 : 16'h7fff;
    end else if (window_held == 17'h0ffff) begin
      rounded = 16'h7fff;
    end else begin
      rounded = nearest;
    end
  end

endmodule
