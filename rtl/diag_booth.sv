// Radix-4 Booth multiplier with an addend, reduced to a carry-save pair
//
// The sum of the two outputs equals a * b (negated when negate is set) plus addend, modulo
// 2**P_WIDTH. Each partial product row carries an inverted sign bit in place of its sign
// extension, and one constant row takes back the offset that this adds. The rows are reduced by
// levels of 3:2 compressors, so the carry-propagate add is left to the next stage.
module diag_booth #(
  parameter int A_WIDTH = 29,
  parameter int B_WIDTH = 29,
  parameter int P_WIDTH = 60
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic                      negate,
  input  logic [P_WIDTH-1:0]        addend,
  output logic [P_WIDTH-1:0]        sum,
  output logic [P_WIDTH-1:0]        carry
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 3;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  function automatic logic [P_WIDTH-1:0] sign_offset();
    logic [P_WIDTH-1:0] total;
    total = '0;
    for (int d = 0; d < DIGITS; d++) begin
      if (2 * d + A_WIDTH < P_WIDTH) begin
        total = total - (P_WIDTH'(1) << (2 * d + A_WIDTH));
      end
    end
    return total;
  endfunction

  logic [2*DIGITS:0] digits_source;
  logic [P_WIDTH-1:0] tree [LEVELS+1][ROWS];

  assign digits_source = {(2 * DIGITS)'(b), 1'b0};

  // Partial products
  logic [P_WIDTH-1:0] negative_bits;

  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    logic low;
    logic middle;
    logic high;
    logic one;
    logic two;
    logic negative;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] partial;
    logic [P_WIDTH-1:0] row;

    assign low = digits_source[2 * d];
    assign middle = digits_source[2 * d + 1];
    assign high = digits_source[2 * d + 2];
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign negative = high ^ negate;
    assign magnitude = one ? {a[A_WIDTH-1], a} : two ? {a, 1'b0} : '0;
    assign partial = magnitude ^ {(A_WIDTH + 1){negative}};
    assign row = P_WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * d);
    assign negative_bits[2 * d] = negative;
    assign tree[0][d] = row;

    if (2 * d + 1 < P_WIDTH) begin : g_gap
      assign negative_bits[2 * d + 1] = 1'b0;
    end
  end

  if (2 * DIGITS < P_WIDTH) begin : g_negative_top
    assign negative_bits[P_WIDTH-1:2*DIGITS] = '0;
  end

  assign tree[0][DIGITS] = negative_bits;
  assign tree[0][DIGITS+1] = sign_offset();
  assign tree[0][DIGITS+2] = addend;

  // Carry-save levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int REST = COUNT % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [P_WIDTH-1:0] first;
      logic [P_WIDTH-1:0] second;
      logic [P_WIDTH-1:0] third;

      assign first = tree[l][3 * g];
      assign second = tree[l][3 * g + 1];
      assign third = tree[l][3 * g + 2];
      assign tree[l+1][2 * g] = first ^ second ^ third;
      assign tree[l+1][2 * g + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar k = 0; k < REST; k++) begin : g_pass
      assign tree[l+1][2 * GROUPS + k] = tree[l][3 * GROUPS + k];
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
