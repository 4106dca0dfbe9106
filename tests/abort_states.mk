# -----------------------------------------------------------------------------
# abort_states.mk
# ABORT in each controller state, patched RTL
# -----------------------------------------------------------------------------

# Included by the Makefile. tests/abort_states/run.sh builds the bench on the
# patched RTL, which must pass, on the released RTL, which must fail in the
# sweep of ABORT across an event only, and on a broken copy, which must fail
# (runs/r29_abort_states.rst). fix-rtl, rather than the design file itself,
# is the prerequisite, because only the compact layout defines FIX_DESIGN.

ABORT_STATES_WORK ?= build/abort_states

.PHONY: abort-states

abort-states: fix-rtl
	@bash tests/abort_states/run.sh $(ABORT_STATES_WORK) $(or $(FIX_DESIGN),build/fix/design.json)
