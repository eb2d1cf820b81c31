// Behavioural model of the library's integrated clock gate, for formal runs only: the enable is
// latched while the clock is low, and the gated clock is the clock and the latched enable.
module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
