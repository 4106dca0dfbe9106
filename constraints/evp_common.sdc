# -----------------------------------------------------------------------------
# evp_common.sdc
# Clocks, ports and exceptions shared by every mode
# -----------------------------------------------------------------------------
# The mode file sets evp_mode (func, shift or flow), evp_core_period and
# evp_pclk_period before it sources this file.

# ---- Clocks -----------------------------------------------------------------
create_clock -name core_clk -period $evp_core_period [get_ports core_clk]
create_clock -name pclk     -period $evp_pclk_period [get_ports pclk]

# One functional core_clk period bounds each crossing and reset input, in
# shift mode too, where core_clk runs at 40 ns (EVP_CROSSING_BOUND).
set evp_crossing_bound $::env(EVP_CROSSING_BOUND)

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---- Test mode --------------------------------------------------------------
if {$evp_mode eq "func"} {
    # Functional mode: every flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the resets pass through their synchronizers
    set_case_analysis 0 [get_ports test_mode]
} elseif {$evp_mode eq "shift"} {
    # Shift mode: every flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the reset pins reach the flops directly
    set_case_analysis 1 [get_ports test_mode]
}

# ---- Port drive and load ----------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ---- Derates ----------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memory macros have a typical view only, so their cells get a wider
# derate at every corner.
set sram_cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
foreach sram $sram_cells {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$sram]
}

# ---- Port budgets -----------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pclk_outside [at_mean_arrival pclk]

# ---- Pixel stream -----------------------------------------------------------
set pixel_inputs [get_ports {pix_valid pix_sof pix_sor pix_data[*]}]
set_input_delay {*}$core_outside -max 3.9 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs

# ---- Readout stream ---------------------------------------------------------
set readout_inputs  [get_ports ro_ready]
set readout_outputs [get_ports {ro_valid ro_last ro_data[*]}]
set_input_delay  {*}$core_outside -max 4.9 $readout_inputs
set_input_delay  {*}$core_outside -min 0.0 $readout_inputs
set_output_delay {*}$core_outside -max 4.9 $readout_outputs
set_output_delay {*}$core_outside -min 0.0 $readout_outputs

# ---- APB and interrupt ------------------------------------------------------
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay  {*}$pclk_outside -max 20.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0  $apb_inputs
set_output_delay {*}$pclk_outside -max 20.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0  $apb_outputs

# ---- Scan -------------------------------------------------------------------
# Chains 0 to 14 hold core_clk flops and chain 15 the pclk flops. The tester
# budget is a quarter of the period of the chain's clock.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_scan_budget [expr {0.25 * $evp_core_period}]
set pclk_scan_budget [expr {0.25 * $evp_pclk_period}]
set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0.0               $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0               $core_scan_out
set_input_delay  {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$pclk_outside -min 0.0               [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0.0               [get_ports {scan_out[15]}]

# ---- Resets -----------------------------------------------------------------
set reset_inputs [get_ports {core_rst_n presetn}]
# Both resets are asynchronous pins, bounded like a crossing. Their release
# is taken up by the reset synchronizers, and core_rst_n reaches the pclk
# side through a synchronizer of its own there.
set_max_delay $evp_crossing_bound -ignore_clock_latency -from $reset_inputs
# Asynchronous reset pins have no hold relation to either clock
set_false_path -hold -from $reset_inputs

# ---- Clock domain crossings -------------------------------------------------
# Every crossing goes through a two-flop synchronizer or is held stable while
# a synchronized level qualifies it. Each path is bounded to one core_clk
# period instead of being timed as a synchronous path between the two clocks.

# Request level, pclk to core_clk, into its synchronizer
set_max_delay $evp_crossing_bound -ignore_clock_latency \
    -from [get_cells {u_apb.req$*}] -to [get_cells {u_regs.u_req_sync.meta*}]
# The request synchronizer has no hold relation to pclk
set_false_path -hold -from [get_cells {u_apb.req$*}] -to [get_cells {u_regs.u_req_sync.meta*}]

# Request as the core sees it, core_clk back to pclk, into its synchronizer.
# Only a design with the presetn fix has this synchronizer, so the block
# looks for it first.
set request_seen [get_cells -quiet {u_apb.u_req_seen_sync.meta*}]
if {[llength $request_seen] > 0} {
    # Synchronized request level, core_clk to pclk, into its synchronizer
    set_max_delay $evp_crossing_bound -ignore_clock_latency \
        -from [get_cells {u_regs.u_req_sync.q$*}] -to $request_seen
    # The request-seen synchronizer has no hold relation to core_clk
    set_false_path -hold -from [get_cells {u_regs.u_req_sync.q$*}] -to $request_seen
}

# Held request address, direction and data, read by the core only while the
# synchronized request is high
set request_hold [get_cells {u_apb.req_addr* u_apb.req_write* u_apb.req_wdata*}]
set_max_delay $evp_crossing_bound -ignore_clock_latency -from $request_hold -to [get_clocks core_clk]
# The held request is stable for two core_clk cycles before it is read
set_false_path -hold -from $request_hold -to [get_clocks core_clk]

# Acknowledge level, core_clk to pclk, into its synchronizer
set_max_delay $evp_crossing_bound -ignore_clock_latency \
    -from [get_cells {u_regs.ack$*}] -to [get_cells {u_apb.u_ack_sync.meta*}]
# The acknowledge synchronizer has no hold relation to core_clk
set_false_path -hold -from [get_cells {u_regs.ack$*}] -to [get_cells {u_apb.u_ack_sync.meta*}]

# Done level, core_clk to pclk, into its synchronizer
set_max_delay $evp_crossing_bound -ignore_clock_latency \
    -from [get_cells {u_regs.done$*}] -to [get_cells {u_apb.u_done_sync.meta*}]
# The done synchronizer has no hold relation to core_clk
set_false_path -hold -from [get_cells {u_regs.done$*}] -to [get_cells {u_apb.u_done_sync.meta*}]

# Held read data and error, read on pclk only while the synchronized
# acknowledge is high
set acknowledge_hold [get_cells {u_regs.ack_rdata* u_regs.ack_err*}]
set_max_delay $evp_crossing_bound -ignore_clock_latency -from $acknowledge_hold -to [get_clocks pclk]
# The held read data is stable for two pclk cycles before it is read
set_false_path -hold -from $acknowledge_hold -to [get_clocks pclk]

# ---- Transition limit -------------------------------------------------------
# The macros' own 0.04 ns limit on address and mask pins is below any cell's
# output slew. The design limit below holds those pins instead.
set_max_transition 0.75 [current_design]
