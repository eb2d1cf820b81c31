// Radix-4 Booth multiplier with a carry-save result
//
// The product a * b comes out as two rows whose sum equals it modulo 2**P_WIDTH. Each Booth row
// carries an inverted sign bit instead of a sign extension, and one constant row takes back the
// offset that this adds, so every row stays A_WIDTH + 2 bits wide. The rows are reduced by
// full-width 3:2 compressors, which leaves the carry-propagate add to the stage after.
module diag_mul #(
  parameter int A_WIDTH = 25,
  parameter int B_WIDTH = 25,
  parameter int P_WIDTH = 52
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [P_WIDTH-1:0] sum,
  output logic [P_WIDTH-1:0] carry
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int PP_WIDTH = A_WIDTH + 1;

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [P_WIDTH-1:0] sign_offset();
    logic [P_WIDTH-1:0] offset;
    offset = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (PP_WIDTH + 2 * i < P_WIDTH) begin
        offset = offset - (P_WIDTH'(1) << (PP_WIDTH + 2 * i));
      end
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [P_WIDTH-1:0] OFFSET = sign_offset();

  // Booth digits
  logic [2*DIGITS:0] b_window;
  logic [PP_WIDTH-1:0] a_wide;
  logic [DIGITS-1:0] negative;
  logic [PP_WIDTH-1:0] partial [DIGITS];

  assign a_wide = PP_WIDTH'(a);

  always_comb begin
    b_window[0] = 1'b0;
    for (int i = 0; i < 2 * DIGITS; i++) begin
      b_window[i+1] = (i < B_WIDTH) ? b[i] : b[B_WIDTH-1];
    end
  end

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic one;
    logic two;

    assign negative[i] = b_window[2*i+2];
    assign one = b_window[2*i+1] ^ b_window[2*i];
    assign two = (b_window[2*i+2] & ~b_window[2*i+1] & ~b_window[2*i]) |
                 (~b_window[2*i+2] & b_window[2*i+1] & b_window[2*i]);

    for (genvar j = 0; j < PP_WIDTH; j++) begin : g_bit
      if (j == 0) begin : g_low
        assign partial[i][j] = (one & a_wide[j]) ^ negative[i];
      end else begin : g_high
        assign partial[i][j] = ((one & a_wide[j]) | (two & a_wide[j-1])) ^ negative[i];
      end
    end
  end

  // Rows into the compressor tree
  logic [P_WIDTH-1:0] rows [ROWS];

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [P_WIDTH+PP_WIDTH+2*DIGITS:0] placed;

    always_comb begin
      placed = '0;
      placed[2*i +: PP_WIDTH+1] = {~partial[i][PP_WIDTH-1], partial[i]};
    end

    // The +1 of the previous row's negation sits in the two free bits below this row
    if (i > 0) begin : g_place
      assign rows[i] = placed[P_WIDTH-1:0] | (P_WIDTH'(negative[i-1]) << (2 * i - 2));
    end else begin : g_place_first
      assign rows[i] = placed[P_WIDTH-1:0];
    end
  end

  assign rows[DIGITS] = OFFSET | (P_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  // 3:2 compressor levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_at(level + 1);

    logic [P_WIDTH-1:0] rows_in [COUNT];
    logic [P_WIDTH-1:0] rows_out [NEXT];

    if (level == 0) begin : g_first
      assign rows_in = rows;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [P_WIDTH-1:0] x;
      logic [P_WIDTH-1:0] y;
      logic [P_WIDTH-1:0] z;
      logic [P_WIDTH-1:0] majority;

      assign x = rows_in[3*g];
      assign y = rows_in[3*g+1];
      assign z = rows_in[3*g+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign rows_out[2*g] = x ^ y ^ z;
      assign rows_out[2*g+1] = {majority[P_WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign rows_out[2*GROUPS+r] = rows_in[3*GROUPS+r];
    end
  end

  assign sum = g_level[LEVELS-1].rows_out[0];
  assign carry = g_level[LEVELS-1].rows_out[1];

endmodule
