// Smallest leading sign count of the 16 accumulators of the requested set, ignored ones left out.
// The count of one value is the number of leading zeros of its sign change vector (bit i set
// where bits i and i+1 differ), so the smallest count of the set is that of the OR of the
// change vectors. The OR is registered and counted in the next cycle.
module readout_magnitude (
  input  logic              clk,
  input  logic              reset,
  input  logic              request,
  input  logic [15:0][39:0] accumulator,
  input  logic [15:0]       ignore,
  output logic [5:0]        count,
  output logic              count_valid
);

  // sign changes of the set
  logic [15:0][38:0] change;
  logic [38:0]       changes;

  for (genvar index = 0; index < 16; index++) begin : g_change
    assign change[index] = (accumulator[index][38:0] ^ accumulator[index][39:1]) & {39{!ignore[index]}};
  end

  always_comb begin
    changes = '0;
    for (int index = 0; index < 16; index++) begin
      changes = changes | change[index];
    end
  end

  logic [38:0] changes_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= request;
    end
    changes_held <= changes;
  end

  // Leading zeros by a binary tree. A one below the value ends the count at 39 when no
  // bit is set, which is the count of 0 and -1.
  logic [63:0]           padded;
  logic [6:0][63:0]      empty;
  logic [6:0][63:0][5:0] zeros;

  assign padded = {changes_held, 1'b1, 24'b0};
  assign empty[0] = ~padded;
  assign zeros[0] = '0;

  for (genvar level = 1; level < 7; level++) begin : g_level
    for (genvar node = 0; node < 64; node++) begin : g_node
      if (node < (64 >> level)) begin : g_used
        assign empty[level][node] = empty[level-1][2*node+1] & empty[level-1][2*node];
        assign zeros[level][node] = empty[level-1][2*node+1] ? zeros[level-1][2*node] | (6'd1 << (level - 1))
                                                              : zeros[level-1][2*node+1];
      end else begin : g_unused
        assign empty[level][node] = 1'b0;
        assign zeros[level][node] = '0;
      end
    end
  end

  assign count = zeros[6][0];

endmodule
