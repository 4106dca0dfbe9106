# -----------------------------------------------------------------------------
# synth.tcl
# Synthesis of evp with gatesyn
# -----------------------------------------------------------------------------
# The arguments are the netlist, the SDC, the thread count and the RTL files.
# Libraries, LEF and barred cells come from the environment set by tools.mk.

lassign $argv netlist sdc threads
set rtl_files [lrange $argv 3 end]
set report_dir [file dirname $netlist]

set_thread_count $threads

# ---- Libraries --------------------------------------------------------------
# The slow corner goes first because it sets the time unit. The memory views
# follow last.
read_liberty $::env(SYNTH_SLOW_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ---- Design rules -----------------------------------------------------------
# Registers keep the names and polarity of the RTL, so that the sign-off
# register comparison and the scan stitching find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A count run keeps every module, so that its cells can be counted by module.
if {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE) eq "1"} {
    set_keep_hierarchy -all
}
set_reset_inputs {core_rst_n presetn}

# ---- Read -------------------------------------------------------------------
read_rtl -top evp {*}$rtl_files
link_design evp

# Clock gates stay as instantiated, also those whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

# ---- Build ------------------------------------------------------------------
synthesize -stages $report_dir/stages

report_results                      > $report_dir/results.rpt
report_cell_usage                   > $report_dir/cell_usage.rpt
report_checks -path_count 20        > $report_dir/checks.rpt
write_register_record -flat         $report_dir/registers.tsv
write_netlist -flat                 $netlist
