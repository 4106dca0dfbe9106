# -----------------------------------------------------------------------------
# eco.mk
# Kit-update ECO of the frozen evp layout
# -----------------------------------------------------------------------------

# ---- Inputs -----------------------------------------------------------------
# ECO_FROZEN is the final folder of a frozen build, whose views, placement,
# synthesis and logs lie beside it as make leaves them.
ECO_FROZEN      ?= build/evp/final
ECO_BUILD       ?= build/eco
ECO_KIT         ?= $(ECO_BUILD)/kit
ECO_HOLD_MARGIN ?= 0.05

# The routing setup of the flow, which the ECO reads, keeps this slew margin
# (percent) in its repairs, as the flow's global route stage does.
ECO_SLEW_MARGIN ?= 10

# The repairs of the limits on the extracted route keep a wider margin
# (percent), since the sign-off extraction reads single nets up to 37% above
# this one (eco/eco.tcl).
ECO_LIMIT_MARGIN ?= 25

# A macro clock pin that comes earlier than its registers by more than this
# (ns) on the extracted route gets a clock buffer, as in the flow
# (PORT_CLOCK_TOLERANCE).
ECO_CLOCK_TOLERANCE ?= 0.08

ECO_SOURCE      := $(ECO_FROZEN)/..
ECO_VIEWS       := $(ECO_SOURCE)/views
ECO_SRAM_LIBS   := $(foreach sram,$(SRAMS),$(ECO_VIEWS)/$(sram).lib)
ECO_SRAM_LEFS   := $(foreach sram,$(SRAMS),$(ECO_VIEWS)/$(sram).lef)
ECO_KIT_FILES   := $(addprefix $(ECO_KIT)/,kit_update.json banned_cells.txt dont_use.txt set_rc.tcl \
                   rcx_min.rules rcx_nom.rules rcx_max.rules)
ECO_SCRIPTS     := eco/eco.tcl eco/eco_cells.tcl eco/eco_report.tcl flow/clock_sinks.tcl flow/route_setup.tcl \
                   flow/route_layers.tcl flow/tie_padding.tcl flow/antenna_repair.tcl

ECO_FINAL := $(ECO_BUILD)/final
ECO_ODB   := $(ECO_FINAL)/evp.odb
ECO_DEF   := $(ECO_FINAL)/evp.def
ECO_GDS   := $(ECO_FINAL)/evp.gds

# ---- ECO --------------------------------------------------------------------
# The frozen database is read, never written. When it is the project's own
# final stage, make builds that first.
ECO_FROZEN_ODB := $(ECO_FROZEN)/evp.odb

$(ECO_FROZEN_ODB): $(if $(filter $(FINAL),$(ECO_FROZEN)),$(FINAL_DEF))
	@test -s $@ || { echo "ECO FAIL: no frozen database at $@"; exit 1; }

$(ECO_DEF): $(ECO_FROZEN_ODB) $(ECO_KIT_FILES) $(ECO_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(ECO_FINAL)/reports
	@rm -f $(ECO_ODB) $@
	ECO_FROZEN_ODB=$(ECO_FROZEN_ODB) ECO_KIT=$(ECO_KIT) ECO_OUT=$(ECO_FINAL) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_LIMIT_MARGIN=$(ECO_LIMIT_MARGIN) ECO_CLOCK_TOLERANCE=$(ECO_CLOCK_TOLERANCE) GLOBAL_ROUTE_SLEW_MARGIN=$(ECO_SLEW_MARGIN) SRAM_VIEW_LIBS='$(ECO_SRAM_LIBS)' \
	    $(call run_layout_script,eco/eco.tcl,$(ECO_FINAL)/eco.log)
	@for stage in frozen eco; do \
	    case $$stage in frozen) odb=$(ECO_FROZEN_ODB);; *) odb=$(ECO_ODB);; esac; \
	    for mode in func shift; do \
	        LAYOUT_ODB=$$odb ECO_KIT=$(ECO_KIT) REPORT_MODE=$$mode \
	        REPORT_PREFIX=$(ECO_FINAL)/reports/$${stage}_$$mode SRAM_VIEW_LIBS='$(ECO_SRAM_LIBS)' \
	            $(call run_layout_script,eco/eco_report.tcl,$(ECO_FINAL)/reports/$${stage}_$$mode.log) || exit 1; \
	    done; \
	done
	@grep -h -E '^\[INFO ECO-09(20|33|35|36)' $(ECO_FINAL)/eco.log
	@test -s $@

$(ECO_GDS): $(ECO_DEF) $(ECO_VIEWS)/sky130hd.lyt flow/gds_merge.py
	klayout -zz -rd tech=$(ECO_VIEWS)/sky130hd.lyt -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(ECO_SRAM_LEFS))" \
	    -rd gds="$(CELL_GDS)" -rd layout_def=$(ECO_DEF) -rd top=evp -rd out=$@ \
	    -r flow/gds_merge.py > $(ECO_FINAL)/gds_merge.log 2>&1

# Four threads for the ECO itself; the frozen build keeps its own.
$(ECO_DEF) $(ECO_GDS): private THREADS := 4

eco: $(ECO_DEF) $(ECO_GDS)

# ---- mux4 rebuild -----------------------------------------------------------
# The frozen layout holds no mux4, so the rebuild is tried on two placed in
# memory by the test.
eco-mux4-test: private THREADS := 4
eco-mux4-test: $(ECO_FROZEN_ODB) $(ECO_KIT_FILES)
	@mkdir -p $(ECO_BUILD)/test
	@status=0; \
	ECO_FROZEN_ODB=$(ECO_FROZEN_ODB) ECO_KIT=$(ECO_KIT) SRAM_VIEW_LIBS='$(ECO_SRAM_LIBS)' \
	    $(call run_layout_script,eco/test_mux4.tcl,$(ECO_BUILD)/test/test_mux4.log) || status=1; \
	grep -E '^(mux4|proof|FAIL|test_mux4)' $(ECO_BUILD)/test/test_mux4.log; \
	grep -q '^mux4 test: pass' $(ECO_BUILD)/test/test_mux4.log \
	    || { echo "mux4 test: no pass, see $(ECO_BUILD)/test/test_mux4.log"; status=1; }; \
	exit $$status

# ---- Checks -----------------------------------------------------------------
# The project's own checks of the ECO database, each in its own folder under
# ECO_BUILD. The clock report reads the kit's RC and scaled rules.
ECO_CHECK_VARS := SRAM_VIEW_LIBS='$(ECO_SRAM_LIBS)' SRAM_VIEW_LEFS='$(ECO_SRAM_LEFS)' \
                  NETCHECK=$(ECO_BUILD)/netcheck CHECK_DEF=$(ECO_DEF) \
                  PLACE_DEF=$(ECO_SOURCE)/place/evp_placed.def SYNTH_NETLIST=$(ECO_SOURCE)/synth/evp.v \
                  STITCH_LOG=$(ECO_SOURCE)/orfs/logs/sky130hd/evp/base/3_1_place_gp_skip_io.log

eco-checks: eco
	@passed=0; failed=0; \
	echo "==== banned cells"; \
	if python3 eco/check_banned.py --patterns eco/banned_patterns.txt --netlist $(ECO_FINAL)/evp.v \
	    --def $(ECO_DEF); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	for part in eco-mux4-test hold-share clock-report scan-sim equiv; do \
	    echo "==== $$part"; \
	    if $(MAKE) --no-print-directory $$part $(ECO_CHECK_VARS) HOLD_DEF=$(ECO_DEF) \
	        CLOCK_ODB=$(ECO_ODB) CLOCK_DIR=$(ECO_BUILD)/clock \
	        CLOCK_SET_RC=$(ECO_KIT)/set_rc.tcl CLOCK_RCX_DIR=$(ECO_KIT); \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "==== $$part failed"; fi; \
	done; \
	echo "eco checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: eco eco-mux4-test eco-checks
