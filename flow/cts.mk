# -----------------------------------------------------------------------------
# cts.mk
# Clock tree settings of the evp block
# -----------------------------------------------------------------------------

# ---- Tree -------------------------------------------------------------------
# CTS_TOOL_ARGS comes from the tool include and bounds the skew of the tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
export PRE_CTS_TCL            = $(EVP_ROOT)/flow/tie_padding.tcl
export POST_CTS_TCL           = $(EVP_ROOT)/flow/clock_tree.tcl

# The port budgets follow the tree, so the stock repair, which would run on
# the budgets of ideal clocks, is left to the hook.
export SKIP_CTS_REPAIR_TIMING = 1

# ---- Memory clock balance ---------------------------------------------------
# Largest offset of a macro clock pin from the mean of its registers (ns),
# and the reach within which it may be moved to another net of the tree (um).
export SRAM_CLOCK_TOLERANCE   = 0.05
export SRAM_CLOCK_REACH       = 300

# ---- Repair -----------------------------------------------------------------
export HOLD_SLACK_MARGIN      = 0.15
