// -----------------------------------------------------------------------------
// step_regs.v
// Registers on the solver's step, for the property checks of this folder
// -----------------------------------------------------------------------------
//
// Read with the Verilog front end in formal mode, where a wire marked gclk is
// the global clock: each register takes its input at every solver step. The
// checks make their clock and the previous values of their inputs with them.

module step_bit (
  input  d,
  output reg q
);
  (* gclk *) wire gclk;
  initial q = 1'b0;
  always @(posedge gclk) q <= d;
endmodule

module step_bus (
  input      [255:0] d,
  output reg [255:0] q
);
  (* gclk *) wire gclk;
  always @(posedge gclk) q <= d;
endmodule
