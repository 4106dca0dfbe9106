# -----------------------------------------------------------------------------
# antenna_repair.tcl
# Antenna repair on the global routes
# -----------------------------------------------------------------------------
# The repair keeps 30% below each allowed ratio, because the detailed routes
# come out longer than the guides and the stock repair without a margin left
# faults behind.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
