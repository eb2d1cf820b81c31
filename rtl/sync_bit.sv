// Two-flop synchronizer for one level signal
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= {2{RESET_VALUE}};
    end else begin
      stages <= {stages[0], async_in};
    end
  end

  assign sync_out = stages[1];

endmodule
