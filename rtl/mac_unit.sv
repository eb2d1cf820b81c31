// One multiply-accumulate unit with two sets of 40-bit accumulators, 4 / MAC_COLS in each.
// The product leaves the two multiplier stages already negated where asked, so the accumulate
// stage is a one-cycle loop of the start value select and one 40-bit adder. The control inputs
// belong to the product in the first multiplier stage.
module mac_unit
  import chol_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic [15:0]                         multiplicand,
  input  logic [7:0]                          digit_negative,
  input  logic [7:0]                          digit_nonzero,
  input  logic [7:0]                          digit_two,
  input  logic                                product_valid,
  input  logic [ACCUMULATOR_BITS-1:0]         index,
  input  logic                                set,
  input  logic                                first,
  input  logic                                preload,
  input  logic [SET_ACCUMULATORS-1:0][38:0]   staged,
  output logic [2*SET_ACCUMULATORS-1:0][39:0] accumulator
);

  localparam int ACCUMULATORS = 2 * SET_ACCUMULATORS;

  // multiplier
  logic [31:0] product;

  booth_multiplier u_multiplier (
    .clk            (clk),
    .multiplicand   (multiplicand),
    .digit_negative (digit_negative),
    .digit_nonzero  (digit_nonzero),
    .digit_two      (digit_two),
    .product        (product)
  );

  // The accumulator controls are registered beside the product in every unit, so that the
  // loop sees local flops instead of a partition-wide control net.
  logic [ACCUMULATOR_BITS:0] target;
  logic [ACCUMULATOR_BITS:0] target_held;
  logic [ACCUMULATORS-1:0]   write_enable;
  logic                      start_fresh;
  logic                      start_preload;

  assign target = {set, index};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      write_enable <= {ACCUMULATORS{product_valid}} & (ACCUMULATORS'(1) << target);
    end
    target_held <= target;
    start_fresh <= first;
    start_preload <= preload;
  end

  // start value
  logic [38:0] staged_entry;
  logic [39:0] fresh;
  logic [39:0] current [ACCUMULATORS];
  logic [39:0] start;

  assign staged_entry = staged[target_held[ACCUMULATOR_BITS-1:0]];
  assign fresh = start_preload ? {staged_entry[38], staged_entry} : '0;

  for (genvar entry = 0; entry < ACCUMULATORS; entry++) begin : g_current
    assign current[entry] = accumulator[entry];
  end

  assign start = start_fresh ? fresh : current[target_held];

  // accumulate
  logic [39:0] total;

  assign total = start + {{8{product[31]}}, product};

  for (genvar entry = 0; entry < ACCUMULATORS; entry++) begin : g_accumulator
    always_ff @(posedge clk) begin
      if (write_enable[entry]) begin
        accumulator[entry] <= total;
      end
    end
  end

endmodule
