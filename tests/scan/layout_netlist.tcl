# -----------------------------------------------------------------------------
# layout_netlist.tcl
# Verilog netlist of a layout DEF
# -----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
