// One multiply-accumulate unit with two sets of two 40-bit accumulators.
// The product leaves the two multiplier stages already negated where asked, so the accumulate
// stage is a one-cycle loop of the start value select and one 40-bit adder. The control inputs
// belong to the product in the first multiplier stage.
module mac_unit (
  input  logic             clk,
  input  logic             reset,
  input  logic [15:0]      multiplicand,
  input  logic [7:0]       digit_negative,
  input  logic [7:0]       digit_nonzero,
  input  logic [7:0]       digit_two,
  input  logic             product_valid,
  input  logic             half,
  input  logic             set,
  input  logic             first,
  input  logic             preload,
  input  logic [38:0]      staged_low,
  input  logic [38:0]      staged_high,
  output logic [3:0][39:0] accumulator
);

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
  logic [1:0] target;
  logic [1:0] target_held;
  logic [3:0] write_enable;
  logic       start_fresh;
  logic       start_preload;

  assign target = {set, half};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      write_enable <= {4{product_valid}} & (4'b0001 << target);
    end
    target_held <= target;
    start_fresh <= first;
    start_preload <= preload;
  end

  // start value
  logic [38:0] staged;
  logic [39:0] fresh;
  logic [39:0] current [4];
  logic [39:0] start;

  assign staged = target_held[0] ? staged_high : staged_low;
  assign fresh = start_preload ? {staged[38], staged} : '0;

  for (genvar index = 0; index < 4; index++) begin : g_current
    assign current[index] = accumulator[index];
  end

  assign start = start_fresh ? fresh : current[target_held];

  // accumulate
  logic [39:0] total;

  assign total = start + {{8{product[31]}}, product};

  for (genvar index = 0; index < 4; index++) begin : g_accumulator
    always_ff @(posedge clk) begin
      if (write_enable[index]) begin
        accumulator[index] <= total;
      end
    end
  end

endmodule
