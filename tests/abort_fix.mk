# -----------------------------------------------------------------------------
# abort_fix.mk
# ABORT sweep bench on the fixed RTL and netlists
# -----------------------------------------------------------------------------

# The fix's design file and netlist are made by the compact layout's make, so
# the targets depend on fix-rtl and fix-synth, which reach it from any layout.
ABORT_FIX_WORK    := build/abort_fix
ABORT_FIX_DESIGN   = $(or $(FIX_DESIGN),build/fix/design.json)
ABORT_FIX_SYNTH    = $(or $(FIX_SYNTH),build/fix/synth/evp.v)
FIX_GATE_NETLISTS ?= $(ABORT_FIX_SYNTH)

.PHONY: abort-fix-test abort-fix-gates

# ---- RTL --------------------------------------------------------------------
# Passes when the sweep passes on the patched RTL and fails on the released
# RTL at one point or more.
abort-fix-test: fix-rtl
	@bash tests/abort_fix/run.sh test $(ABORT_FIX_WORK)/rtl $(ABORT_FIX_DESIGN) design.json

# ---- Netlists ---------------------------------------------------------------
# Passes when the sweep passes on every netlist in FIX_GATE_NETLISTS.
abort-fix-gates: $(if $(filter $(ABORT_FIX_SYNTH),$(FIX_GATE_NETLISTS)),fix-synth) \
                 $(filter-out $(ABORT_FIX_SYNTH),$(FIX_GATE_NETLISTS))
	@bash tests/abort_fix/run.sh gates $(ABORT_FIX_WORK)/gates $(FIX_GATE_NETLISTS)
