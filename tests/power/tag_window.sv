// -----------------------------------------------------------------------------
// tag_window.sv
// Edges of the frame tag in a netlist run
// -----------------------------------------------------------------------------

`timescale 1ps / 1ps

// A second top beside the workload bench. It names the net of the netlist by
// its escaped name, so it runs on layout netlists only.
module tag_window;

  longint stop_ps;
  longint edges = 0;
  logic   tag_last;

  // ---- Stop -------------------------------------------------------------------
  // +tag_stop_ps=T ends the run at T, the end of one window.
  initial begin
    if ($value$plusargs("tag_stop_ps=%d", stop_ps)) begin
      #(stop_ps);
      $display("TAG WINDOW stop %0d %0d", $time, edges);
      $finish;
    end
  end

  // ---- Edges ------------------------------------------------------------------
  always @(posedge evp_tb.dut.core_clk) edges++;

  always @(evp_tb.dut.\u_pixel_in.px_tag ) begin
    if (tag_last === 1'b0 && evp_tb.dut.\u_pixel_in.px_tag === 1'b1)
      $display("TAG WINDOW rise %0d %0d", $time, edges);
    if (tag_last === 1'b1 && evp_tb.dut.\u_pixel_in.px_tag === 1'b0)
      $display("TAG WINDOW fall %0d %0d", $time, edges);
    tag_last = evp_tb.dut.\u_pixel_in.px_tag ;
  end

endmodule
