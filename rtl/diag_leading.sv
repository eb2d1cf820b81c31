// Position of the highest set bit, by a tree of pairwise choices
module diag_leading #(
  parameter int WIDTH = 64,
  localparam int BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] value,
  output logic             found,
  output logic [BITS-1:0]  position
);

  localparam int SIZE = 1 << BITS;

  logic [SIZE-1:0] level_found [BITS+1];
  logic [BITS-1:0] level_position [BITS+1][SIZE];

  for (genvar i = 0; i < SIZE; i++) begin : g_leaf
    if (i < WIDTH) begin : g_bit
      assign level_found[0][i] = value[i];
    end else begin : g_pad
      assign level_found[0][i] = 1'b0;
    end
    assign level_position[0][i] = '0;
  end

  for (genvar l = 1; l <= BITS; l++) begin : g_level
    for (genvar i = 0; i < (SIZE >> l); i++) begin : g_node
      logic high;

      assign high = level_found[l-1][2*i+1];
      assign level_found[l][i] = high | level_found[l-1][2*i];
      logic [BITS-1:0] chosen;

      assign chosen = high ? level_position[l-1][2*i+1] : level_position[l-1][2*i];
      assign level_position[l][i] = chosen | (BITS'(high) << (l - 1));
    end
    for (genvar i = (SIZE >> l); i < SIZE; i++) begin : g_unused
      assign level_found[l][i] = 1'b0;
      assign level_position[l][i] = '0;
    end
  end

  assign found = level_found[BITS][0];
  assign position = level_position[BITS][0];

endmodule
