// Kogge-Stone adder
//
// The library mapping turns a plain add into a ripple carry, which is far too slow at these
// widths, so the carry tree is written out.
module diag_prefix_add #(
  parameter int WIDTH = 60
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << (l - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[l][i] = generate_bits[l-1][i]
                                   | (propagate_bits[l-1][i] & generate_bits[l-1][i-SPAN]);
        assign propagate_bits[l][i] = propagate_bits[l-1][i] & propagate_bits[l-1][i-SPAN];
      end else begin : g_keep
        assign generate_bits[l][i] = generate_bits[l-1][i];
        assign propagate_bits[l][i] = propagate_bits[l-1][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
