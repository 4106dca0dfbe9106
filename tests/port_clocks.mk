# -----------------------------------------------------------------------------
# port_clocks.mk
# Gated macro port clocks of the low-power revision
# -----------------------------------------------------------------------------

# The revision's design file and netlist are made by the low-power layout's
# make, so the targets call it first from any layout.
PORT_CLOCK_WORK  := build/port_clocks
LP_DESIGN        := build/lowpower/design.json
LP_SYNTH         := build/lowpower/synth/evp.v
LP_GATE_NETLISTS ?= $(LP_SYNTH)

.PHONY: port-clock-test port-clock-gates gate-cells-test

# ---- RTL --------------------------------------------------------------------
# Passes when both checks pass on the revision's RTL and each gives its own
# message on the two broken copies.
port-clock-test:
	@$(MAKE) --no-print-directory LAYOUT=lowpower design-rtl
	@bash tests/port_clocks/run.sh test $(PORT_CLOCK_WORK)/rtl $(LP_DESIGN)

# ---- Netlists ---------------------------------------------------------------
# Passes when the bound check passes on every netlist in LP_GATE_NETLISTS.
port-clock-gates: $(filter-out $(LP_SYNTH),$(LP_GATE_NETLISTS))
	@$(if $(filter $(LP_SYNTH),$(LP_GATE_NETLISTS)),$(MAKE) --no-print-directory LAYOUT=lowpower synth)
	@bash tests/port_clocks/run.sh gates $(PORT_CLOCK_WORK)/gates $(LP_GATE_NETLISTS)

# ---- Cell models ------------------------------------------------------------
# Passes when the cell models are written from the kit and refused with a
# module defined twice or a needed one missing.
gate-cells-test:
	@bash tests/port_clocks/run.sh cells $(PORT_CLOCK_WORK)/cells
