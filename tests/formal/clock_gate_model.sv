// -----------------------------------------------------------------------------
// clock_gate_model.sv
// Property-check model of the kit's scan clock gate (sdlclkp_4)
// -----------------------------------------------------------------------------
//
// Written for the property checks of this folder from the cell's function: a
// latch that is open while CLK is low passes GATE | SCE, and GCLK is CLK and
// the latch. The checks run with the clock as a signal (one solver step a
// half period), so the gated clocks keep their own edges.

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
