# -----------------------------------------------------------------------------
# antenna_check.tcl
# Antenna check of a routed layout DEF
# -----------------------------------------------------------------------------
read_lef $::env(TECH_VIEW_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
