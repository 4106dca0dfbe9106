# -----------------------------------------------------------------------------
# abort_reset.mk
# ABORT and core reset sweep on the low-power revision
# -----------------------------------------------------------------------------

# The revision's design file and netlist are made by the low-power layout's
# make, so the targets call it first from any layout. The LP_ names are
# shared with tests/port_clocks.mk.
ABORT_RESET_WORK ?= build/abort_reset
LP_DESIGN        ?= build/lowpower/design.json
LP_SYNTH         ?= build/lowpower/synth/evp.v
LP_GATE_NETLISTS ?= $(LP_SYNTH)

.PHONY: abort-reset-test abort-reset-gates

# ---- RTL --------------------------------------------------------------------
# Passes when every sweep passes on the revision's RTL and each doctored copy
# fails its sweep.
abort-reset-test:
	@$(MAKE) --no-print-directory LAYOUT=lowpower design-rtl
	@bash tests/abort_reset/run.sh test $(ABORT_RESET_WORK)/rtl $(LP_DESIGN)

# ---- Netlists ---------------------------------------------------------------
# Passes when every sweep passes on each netlist in LP_GATE_NETLISTS.
abort-reset-gates: $(filter-out $(LP_SYNTH),$(LP_GATE_NETLISTS))
	@$(if $(filter $(LP_SYNTH),$(LP_GATE_NETLISTS)),$(MAKE) --no-print-directory LAYOUT=lowpower synth)
	@bash tests/abort_reset/run.sh gates $(ABORT_RESET_WORK)/gates $(LP_GATE_NETLISTS)
