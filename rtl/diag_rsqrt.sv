// Pivot reciprocal: the largest g with g * g * (pivot << z) <= 2**92
//
// The pivot is first shifted left by an even z into [2**46, 2**48), which also fixes the top digit
// (2 only for a shifted pivot of exactly 2**46, else 1). The other eleven digits follow two bits a
// cycle, each the largest whose trial square still fits, so the result is exact and equals the
// one found bit by bit. The partial root times the shifted pivot (and three times it) are kept
// one digit behind and completed inside each trial, which keeps the digit choice to compressors
// and one subtraction. A pivot of zero or below fails at once.
module diag_rsqrt (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic clear,
  input  logic start,
  input  logic [2:0] start_column,
  input  logic signed [51:0] pivot,
  output logic fail,
  output logic [2:0] fail_column,
  output logic last,
  output logic [23:0] root_next,
  output logic [23:0] root,
  output logic [5:0] root_shift
);

  localparam int R_WIDTH = 77;
  localparam int Q_WIDTH = 71;
  localparam int Q3_WIDTH = 73;

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIGITS
  } state_t;

  state_t state;
  logic [3:0] step;
  logic [2:0] column;
  logic signed [51:0] pivot_held;

  logic [47:0] shifted;
  logic [49:0] shifted3;
  logic [51:0] shifted9;
  logic [R_WIDTH-2:0] remainder;
  logic [Q_WIDTH-1:0] product_lag;
  logic [Q3_WIDTH-1:0] product3_lag;
  logic [1:0] digit_lag;
  logic [21:0] partial_root;

  // Normalization and the top digit
  logic [5:0] length;
  logic [5:0] shift;
  logic pivot_bad;
  logic [47:0] normal;
  logic [49:0] normal3;
  logic [51:0] normal9;
  logic exact_power;

  always_comb begin
    length = '0;
    for (int i = 0; i < 48; i++) begin
      if (pivot_held[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  assign shift = (6'd48 - length) & 6'b111110;
  assign pivot_bad = pivot_held[51] | (pivot_held == '0);

  // Multiples of the pivot are formed before the shift, in parallel with the length count
  assign normal = pivot_held[47:0] << shift;
  assign normal3 = (50'(pivot_held[47:0]) + 50'({pivot_held[47:0], 1'b0})) << shift;
  assign normal9 = (52'(pivot_held[47:0]) + 52'({pivot_held[47:0], 3'b000})) << shift;
  assign exact_power = (normal == 48'h4000_0000_0000);

  // Trial subtractions for digits 1, 2 and 3
  logic [Q_WIDTH-1:0] multiple1;
  logic [Q3_WIDTH-1:0] multiple3;
  logic signed [R_WIDTH-1:0] trial1;
  logic signed [R_WIDTH-1:0] trial2;
  logic signed [R_WIDTH-1:0] trial3;
  logic signed [R_WIDTH-1:0] difference1;
  logic signed [R_WIDTH-1:0] difference2;
  logic signed [R_WIDTH-1:0] difference3;
  logic [1:0] digit;
  logic signed [R_WIDTH-1:0] chosen;

  always_comb begin
    case (digit_lag)
      2'd0: multiple1 = '0;
      2'd1: multiple1 = Q_WIDTH'(shifted);
      2'd2: multiple1 = Q_WIDTH'({shifted, 1'b0});
      default: multiple1 = Q_WIDTH'(shifted3);
    endcase
  end

  always_comb begin
    case (digit_lag)
      2'd0: multiple3 = '0;
      2'd1: multiple3 = Q3_WIDTH'(shifted3);
      2'd2: multiple3 = Q3_WIDTH'({shifted3, 1'b0});
      default: multiple3 = Q3_WIDTH'(shifted9);
    endcase
  end

  assign trial1 = (R_WIDTH'(product_lag) << 5) + (R_WIDTH'(multiple1) << 3) + R_WIDTH'(shifted);
  assign trial2 = (R_WIDTH'(product_lag) << 6) + (R_WIDTH'(multiple1) << 4) +
                  (R_WIDTH'(shifted) << 2);
  assign trial3 = (R_WIDTH'(product3_lag) << 5) + (R_WIDTH'(multiple3) << 3) + R_WIDTH'(shifted9);

  assign difference1 = R_WIDTH'(remainder) - trial1;
  assign difference2 = R_WIDTH'(remainder) - trial2;
  assign difference3 = R_WIDTH'(remainder) - trial3;

  always_comb begin
    if (!difference3[R_WIDTH-1]) begin
      digit = 2'd3;
      chosen = difference3;
    end else if (!difference2[R_WIDTH-1]) begin
      digit = 2'd2;
      chosen = difference2;
    end else if (!difference1[R_WIDTH-1]) begin
      digit = 2'd1;
      chosen = difference1;
    end else begin
      digit = 2'd0;
      chosen = R_WIDTH'(remainder);
    end
  end

  assign last = (state == DIGITS) && (step == 4'd10);
  assign root_next = {partial_root, digit};

  // Sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      step <= '0;
      fail <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      step <= '0;
      fail <= 1'b0;
    end else begin
      fail <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          step <= '0;
          if (pivot_bad) begin
            fail <= 1'b1;
            state <= IDLE;
          end else begin
            state <= DIGITS;
          end
        end
        default: begin
          step <= step + 4'd1;
          if (step == 4'd10) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Datapath
  always_ff @(posedge core_clk) begin
    if (state == IDLE && start) begin
      pivot_held <= pivot;
      column <= start_column;
    end

    // Top digit: the remainder 2**48 - digit**2 * shifted, in units of 2**44, times 16
    if (state == NORMALIZE) begin
      shifted <= normal;
      shifted3 <= normal3;
      shifted9 <= normal9;
      root_shift <= shift;
      fail_column <= column;
      remainder <= exact_power ? '0 : (R_WIDTH-1)'({1'b0, ~normal} + 49'd1) << 4;
      product_lag <= '0;
      product3_lag <= '0;
      digit_lag <= exact_power ? 2'd2 : 2'd1;
      partial_root <= exact_power ? 22'd2 : 22'd1;
    end

    if (state == DIGITS) begin
      remainder <= (R_WIDTH-1)'(chosen) << 4;
      product_lag <= (product_lag << 2) + multiple1;
      product3_lag <= (product3_lag << 2) + multiple3;
      digit_lag <= digit;
      partial_root <= {partial_root[19:0], digit};
      if (step == 4'd10) begin
        root <= root_next;
      end
    end
  end

endmodule
