// Panel buffer SRAM with read capture registers at its data pins
module sram_panel (
  input  logic        clk,

  // port 0, read and write
  input  logic        enable0,
  input  logic        write0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  // port 1, read
  input  logic        enable1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!enable0),
    .web0   (!write0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (!enable1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Read data follows the falling edge, so it is taken at every rising edge and nowhere else.
  // A cycle without a read leaves undefined data here, and no reader uses it.
  always_ff @(posedge clk) begin
    rdata0 <= dout0;
    rdata1 <= dout1;
  end

endmodule
