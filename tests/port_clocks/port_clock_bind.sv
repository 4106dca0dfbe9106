// -----------------------------------------------------------------------------
// port_clock_bind.sv
// Port clock check bound to both macro models
// -----------------------------------------------------------------------------

// The core's own clock, reset and scan enable are reached by an upward name
// through the bench's DUT instance, which is dut in every bench of the block.
// held0 and held1 are the models' registered selects.
bind sky130_sram_1kbyte_1rw1r_32x256_8 port_clock_check u_port_clock_check (
  .core_clk   (dut.core_clk),
  .core_rst_n (dut.core_rst_n),
  .scan_en    (dut.scan_en),
  .clk0       (clk0),
  .csb0       (csb0),
  .clk1       (clk1),
  .csb1       (csb1),
  .held0      (select0),
  .held1      (select1)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 port_clock_check u_port_clock_check (
  .core_clk   (dut.core_clk),
  .core_rst_n (dut.core_rst_n),
  .scan_en    (dut.scan_en),
  .clk0       (clk0),
  .csb0       (csb0),
  .clk1       (clk1),
  .csb1       (csb1),
  .held0      (select0),
  .held1      (select1)
);
