# -----------------------------------------------------------------------------
# route.mk
# Routing, antenna and fill settings of the evp block
# -----------------------------------------------------------------------------

# ---- Global route -----------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL          = $(EVP_ROOT)/flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL         = $(EVP_ROOT)/flow/antenna_repair.tcl
export GLOBAL_ROUTE_ARGS             = -congestion_iterations 50 -verbose

# ---- Antennas ---------------------------------------------------------------
# The hook repairs with a margin after global route, so the stock repair
# there is left out. After detailed route the stock loop mends what is left.
export SKIP_ANTENNA_REPAIR           = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 5

# ---- Fill -------------------------------------------------------------------
# Filler cells close the rows after detailed route, and metal fill follows
# the platform's rules.
export USE_FILL                      = 1
