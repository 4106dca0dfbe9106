# -----------------------------------------------------------------------------
# lowpower.mk
# Layout settings of the low-power revision
# -----------------------------------------------------------------------------

# ---- Base -------------------------------------------------------------------
# The compact die's outline, pins, macros, regions, grades and kit update.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/compact.mk

GRADE_CONFIG_compact = evp_compact_lp
GRADE_CONFIG_fast    = evp_fast_lp

# ---- Design -----------------------------------------------------------------
# rtl/ stays as released. The revision is built from a copy with the ABORT
# fix, the gated macro clocks and the presetn synchronizer fix applied in
# this order.
DESIGN_PATCHES = eco/abort_fix.patch eco/lowpower.patch eco/presetn_fix.patch eco/presetn_request.patch eco/presetn_clear.patch

# ---- Placement --------------------------------------------------------------
# Each macro port's clock gate stands at its clock pin (flow/macro_gates.tcl),
# which places the read capture registers too.
LOWPOWER_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export POST_GLOBAL_PLACE_TCL := $(LOWPOWER_FLOW)/macro_gates.tcl

LAYOUT_FILES += flow/layouts/compact.mk flow/macro_gates.tcl \
                flow/clock_sinks.tcl

# ---- Clock balance ----------------------------------------------------------
# The balance on the extracted route also sizes up the driver of a leaf net
# whose register clock pins take more than this at ss_100C_1v60 (ns), which
# keeps them under the clock report's 0.150 ns at the typical corner. A leaf
# of nine pixel registers behind a clkbuf_2 took 0.244 ns at ss and 0.156 ns
# at the typical corner, so the bound is 0.150 ns times 1.56.
export ROUTED_CLOCK_SLEW = 0.23

# Registers moved in the last round are not read back, and a move onto a
# weak leaf driver can leave its registers late and its slew high. A fourth
# round reads the third round's moves from the extraction and corrects them.
export ROUTED_CLOCK_ROUNDS      = 4

# The tree's own leaf buffers of the pixel input are sized as well when
# their registers lie off the mean by more than this (ns), below the fast
# grade's clock report bound of 0.174 ns.
export ROUTED_CLOCK_LEAF_REFIT  = 0.16

# Below a branch that no buffer suits, the branches are judged in turn.
export ROUTED_CLOCK_DESCEND     = 1

# A macro clock pin whose gate moved up a level came 0.184 ns early against
# the fast grade's bound of 0.174 ns, so early pins get a buffer in every
# round. Another lay 0.178 ns after its registers, which sat on small
# leaves 0.11 ns early, where no buffer is small enough and no earlier tree
# net lies within 600 um of its gate. The leaves that drive only such
# registers are then sized down.
export ROUTED_CLOCK_MACRO_ROUNDS = 1
export ROUTED_CLOCK_MACRO_LEAVES = 1

# ---- Sign-off ---------------------------------------------------------------
# Each grade's run has a folder of its own beside the compact layout's.
SIGNOFF_OUT = build/signoff_$(GRADE)_lp
