# -----------------------------------------------------------------------------
# route.mk
# Routing, antenna and fill settings of the evp block
# -----------------------------------------------------------------------------

# ---- Global route -----------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL          = $(EVP_ROOT)/flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL         = $(EVP_ROOT)/flow/post_global_route.tcl
export GLOBAL_ROUTE_ARGS             = -congestion_iterations 50 -verbose

# Slew margin of the repair after global route (percent of the limit),
# set by the stage hook for this stage alone.
export GLOBAL_ROUTE_SLEW_MARGIN      = 10

# ---- Port clock balance -----------------------------------------------------
# Largest early offset of a port register from the core_clk mean, or of a
# macro clock pin from its registers (ns), on the global routes before it
# gets a clock buffer of its own, 40% of the 2% bound of the clock report.
export PORT_CLOCK_TOLERANCE          = 0.08

# ---- Antennas ---------------------------------------------------------------
# The hook repairs with a margin after global route, so the stock repair
# there is left out. After detailed route the stock loop mends what is left.
export SKIP_ANTENNA_REPAIR           = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 5

# ---- Fill -------------------------------------------------------------------
# Filler cells close the rows after detailed route, and metal fill follows
# the platform's rules.
export USE_FILL                      = 1

# Port registers earlier than the core_clk mean by more than this (ns) move
# to a later tree net in the clock balance after detailed route, as far as
# their slack allows (flow/clock_balance.tcl).
export ROUTED_CLOCK_EARLY = 0.12
