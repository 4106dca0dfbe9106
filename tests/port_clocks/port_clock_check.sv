// -----------------------------------------------------------------------------
// port_clock_check.sv
// Macro port clocks against the select history
// -----------------------------------------------------------------------------

module port_clock_check #(
  parameter int SETTLE_CYCLES = 5
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1,
  input logic held0,
  input logic held1
);

  int unsigned rises           [2];
  int unsigned rises_seen      [2];
  int unsigned checked_cycles  [2];
  int unsigned selected_cycles [2];
  int unsigned live_cycles;
  int unsigned rose;
  logic [1:0]  selected_d1 = '0;
  logic [1:0]  selected_d2 = '0;
  string       instance_name;
  int unsigned reset_edges;
  int unsigned scan_free_cycles;
  int unsigned held_checks;
  logic [1:0]  held;
  logic [1:0]  held_reported = '0;

  initial instance_name = $sformatf("%m");

  // ---- Edges ----------------------------------------------------------------

  always @(posedge clk0) rises[0]++;
  always @(posedge clk1) rises[1]++;

  // ---- Check ----------------------------------------------------------------

  // The selects are sampled at the falling edge, where a zero-delay netlist
  // has settled. The core's reset opens the gates and is released two edges
  // after core_rst_n, and the edge after that still finds them open, so the
  // check starts five falling edges after core_rst_n and scan_en, one more
  // for a core_rst_n that rises while core_clk is high.
  always @(negedge core_clk) begin
    if (!core_rst_n || scan_en)
      live_cycles = 0;
    else if (live_cycles < SETTLE_CYCLES)
      live_cycles++;

    for (int port = 0; port < 2; port++) begin
      rose = rises[port] - rises_seen[port];
      rises_seen[port] = rises[port];
      if (live_cycles >= SETTLE_CYCLES) begin
        checked_cycles[port]++;
        if (rose != int'(selected_d1[port] || selected_d2[port]))
          $error("port clock check: %s port %0d clock rose %0d time(s) at %0t, selected %b in the last two cycles",
                 instance_name, port, rose, $time, {selected_d2[port], selected_d1[port]});
      end
    end

    // held0 and held1 are the selects that the macro registered at the last
    // edge of each port clock. A select registered in a selected cycle must
    // be registered again as deselected at the first edge after the selects
    // end, also when a core reset cuts the access short, since the macro
    // keeps its word line open until then. Here selected_d1 is still the
    // select of the cycle that the last rising edge closed. This check runs
    // in reset and out of it. It waits for the second falling edge inside
    // the first reset, before which the state is arbitrary, and for
    // SETTLE_CYCLES falling edges after scan shift. An access held open is
    // reported once, at the first falling edge that finds it.
    if (core_rst_n === 1'b0 && reset_edges < 2)
      reset_edges++;
    if (scan_en !== 1'b0)
      scan_free_cycles = 0;
    else if (scan_free_cycles < SETTLE_CYCLES)
      scan_free_cycles++;
    held = {held1 === 1'b1, held0 === 1'b1};
    if (reset_edges >= 2 && scan_free_cycles >= SETTLE_CYCLES) begin
      held_checks++;
      for (int port = 0; port < 2; port++) begin
        if (held[port] && !selected_d1[port]) begin
          if (!held_reported[port])
            $error("port clock check: %s port %0d access held open at %0t, core reset %b, selected %b in the last two cycles",
                   instance_name, port, $time, !core_rst_n, {selected_d2[port], selected_d1[port]});
          held_reported[port] = 1'b1;
        end else begin
          held_reported[port] = 1'b0;
        end
      end
    end

    selected_d2 = selected_d1;
    selected_d1 = {csb1 === 1'b0, csb0 === 1'b0};
    if (live_cycles >= SETTLE_CYCLES) begin
      selected_cycles[0] += int'(selected_d1[0]);
      selected_cycles[1] += int'(selected_d1[1]);
    end
  end

  // ---- Coverage -------------------------------------------------------------

  final
    $display("port clock check: %m checked %0d and %0d cycles, selected %0d and %0d, held access %0d cycles",
             checked_cycles[0], checked_cycles[1], selected_cycles[0], selected_cycles[1], held_checks);

endmodule
