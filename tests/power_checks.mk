# -----------------------------------------------------------------------------
# power_checks.mk
# Current density of the evp supply grid
# -----------------------------------------------------------------------------

# ---- Inputs -----------------------------------------------------------------
# IR_DIR is the ir folder of a sign-off run, which holds each rail's
# segment currents.
IR_DIR      ?= $(SIGNOFF_OUT)/ir
DENSITY_DEF ?= $(FINAL_DEF)
TECH_LEF    ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# ---- Current density --------------------------------------------------------
current-density:
	python3 tests/check_current_density.py --tlef $(TECH_LEF) --def $(DENSITY_DEF) \
	    --ir-dir $(IR_DIR) --nets vccd1 vssd1

.PHONY: current-density
