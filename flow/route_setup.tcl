# -----------------------------------------------------------------------------
# route_setup.tcl
# Padding, layers and capacity ahead of global route
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source [file join $flow_dir tie_padding.tcl]
source [file join $flow_dir route_layers.tcl]

# ---- Repair margin ----------------------------------------------------------
# The repair of this stage reads slews on the global routes, which came out
# up to 0.5% below the extracted ones (0.7535 ns against the 0.75 ns limit
# on two pins of r17), so it keeps a margin below the limit.
set ::env(SLEW_MARGIN) $::env(GLOBAL_ROUTE_SLEW_MARGIN)
