# -----------------------------------------------------------------------------
# netlist_checks.mk
# Scan shift simulation and equivalence of the evp netlists
# -----------------------------------------------------------------------------

# ---- Inputs -----------------------------------------------------------------
# The layout under check is the last stage that exists. CHECK_NETLIST can
# name another netlist of that layout, such as a deliberately broken copy.
BUILD         ?= build/evp
PLACE_DEF     ?= $(BUILD)/place/evp_placed.def
FINAL_DEF     ?= $(BUILD)/final/evp.def
SYNTH_NETLIST ?= $(BUILD)/synth/evp.v
SYNTH_STAGES  ?= $(dir $(SYNTH_NETLIST))stages
STITCH_LOG    ?= $(BUILD)/orfs/logs/sky130hd/evp/base/3_1_place_gp_skip_io.log

NETCHECK       ?= build/netcheck
CHECK_DEF      ?= $(firstword $(wildcard $(FINAL_DEF)) $(PLACE_DEF))
LAYOUT_NETLIST := $(NETCHECK)/layout/evp.v
CHECK_NETLIST  ?= $(LAYOUT_NETLIST)

scan-sim equiv: THREADS := 4

# ---- Layout netlist ---------------------------------------------------------
# Written again on every call, since it takes under a second and can never
# be older than the layout.
define write_layout_netlist
@test -s "$(CHECK_DEF)" || { echo "NETLIST FAIL: no layout DEF at '$(CHECK_DEF)'"; exit 1; }
@mkdir -p $(dir $(LAYOUT_NETLIST))
@rm -f $(LAYOUT_NETLIST)
LAYOUT_DEF=$(CHECK_DEF) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
    $(call run_layout_script,tests/scan/layout_netlist.tcl,$(dir $(LAYOUT_NETLIST))layout_netlist.log)
@test -s $(LAYOUT_NETLIST) || { echo "NETLIST FAIL: no netlist from $(CHECK_DEF)"; exit 1; }
endef

# ---- Scan shift simulation --------------------------------------------------
# The chain order comes from the stitched placement, so that a later stage
# that breaks or reorders a chain is compared against the stitching.
SCAN_DIR := $(NETCHECK)/scan

scan-sim:
	$(write_layout_netlist)
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_chains.py --def $(PLACE_DEF) --stitch-log $(STITCH_LOG) \
	    --record $(SCAN_DIR)/chains.tsv --probes $(SCAN_DIR)/scan_chains.svh --check-def $(CHECK_DEF)
	bash tools/scan_sim.sh $(CHECK_NETLIST) $(SCAN_DIR) $(SCAN_DIR)/sim

# ---- Equivalence ------------------------------------------------------------
# Both netlists are proved even when the first fails.
EQUIV_DIR := $(NETCHECK)/equiv

# EQUIV_DESIGN names the design file of the RTL, such as the patched copy's.
EQUIV_DESIGN ?= $(DESIGN_FILE)

equiv:
	$(write_layout_netlist)
	@status=0; \
	EQUIV_DESIGN=$(EQUIV_DESIGN) bash tools/equiv.sh synth $(SYNTH_NETLIST) $(SYNTH_STAGES) $(EQUIV_DIR)/synth || status=1; \
	EQUIV_DESIGN=$(EQUIV_DESIGN) bash tools/equiv.sh layout $(CHECK_NETLIST) $(SYNTH_STAGES) $(EQUIV_DIR)/layout || status=1; \
	exit $$status

.PHONY: scan-sim equiv
