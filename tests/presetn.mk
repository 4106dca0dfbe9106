# -----------------------------------------------------------------------------
# presetn.mk
# presetn synchronizer fix on RTL and netlists
# -----------------------------------------------------------------------------

# Both mended design files are made by the make of their own layouts, so
# presetn-test calls it first from any layout. presetn-gates starts no
# synthesis and fails on a netlist that is not there.
PRESETN_TEST_WORK     := build/presetn_test
PRESETN_GATE_NETLISTS ?= build/presetn/synth/evp.v build/lowpower/synth/evp.v

.PHONY: presetn-test presetn-gates

# ---- RTL --------------------------------------------------------------------
# Passes when the bench passes on the frozen die's mended RTL and on the
# low-power revision, and fails on the released RTL in the clock-stopped and
# both-resets cases.
presetn-test:
	@$(MAKE) --no-print-directory LAYOUT=presetn design-rtl
	@$(MAKE) --no-print-directory LAYOUT=lowpower design-rtl
	@bash tests/presetn/run.sh test $(PRESETN_TEST_WORK)/rtl build/presetn/design.json build/lowpower/design.json \
	    -- design.json

# ---- Netlists ---------------------------------------------------------------
# Passes when the bench passes on every netlist in PRESETN_GATE_NETLISTS.
presetn-gates:
	@bash tests/presetn/run.sh gates $(PRESETN_TEST_WORK)/gates $(PRESETN_GATE_NETLISTS)
