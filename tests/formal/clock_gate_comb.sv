// -----------------------------------------------------------------------------
// clock_gate_comb.sv
// Latch-free model of the kit's scan clock gate, for cm_back.ys only
// -----------------------------------------------------------------------------
//
// cm_back.ys compares next-state functions register by register. The latch of
// the clock gate model would count there as a register of each unit whose
// power-up value differs; both units' gates take the same clk, run and scan_en,
// and cm_pair.sv models the latch itself. Here the gate is GCLK = CLK &
// (GATE | SCE), so that the gated clocks are compared as functions of those
// inputs.

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
