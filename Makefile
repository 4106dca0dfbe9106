# -----------------------------------------------------------------------------
# Makefile
# Build of the evp block from RTL to global route
# -----------------------------------------------------------------------------

SHELL         := /bin/bash
THREADS       := 8
BUILD         := build/evp
.DEFAULT_GOAL := ci-flow

include tools/tools.mk

# ---- Kit --------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS        := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

TECH_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB  := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB  := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)

# Cells kept out of synthesis: the platform's probe and low-power cells, and
# the enable flops, whose scan twin costs twice the setup of the others.
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
            sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* \
            sky130_fd_sc_hd__edfxbp_*

export PLATFORM_DIR CELL_DIR SRAM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB \
       SRAM_LEFS DONT_USE THREADS

# ---- Design -----------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SDC  := constraints/evp_flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# ---- Content stamps ---------------------------------------------------------
# A stage reruns only when the checksum of its inputs changes. The stamp is
# rewritten only then, so make sees an unchanged stamp as old.
STAMPS := $(BUILD)/stamps

define stamp
@mkdir -p $(STAMPS)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: always
always:

# ---- Memory views -----------------------------------------------------------
# The macros' 0.04 ns transition limit on address and mask pins stops the
# repair at the slow corner, so the flow reads copies without it. The SDC
# holds those pins to its own limit.
VIEWS          := $(BUILD)/views
SRAM_VIEW_LIBS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lib)
export SRAM_VIEW_LIBS

$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(VIEWS)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

views: $(SRAM_VIEW_LIBS)

# ---- Synthesis --------------------------------------------------------------
SYNTH_NETLIST := $(BUILD)/synth/evp.v

$(STAMPS)/synth.sum: always
	$(call stamp,$(wildcard design.json) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(SRAM_LIBS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum $(SRAM_VIEW_LIBS)
	@mkdir -p $(dir $@)
	$(call run_synthesis,$@,$(FLOW_SDC),$(RTL_FILES))

synth: $(SYNTH_NETLIST)

# The same synthesis with every module kept, for the cell count by module
UNIT_NETLIST := $(BUILD)/synth_units/evp.v

$(UNIT_NETLIST): $(STAMPS)/synth.sum $(SRAM_VIEW_LIBS)
	@mkdir -p $(dir $@)
	$(call run_synthesis,$@,$(FLOW_SDC),$(RTL_FILES),1)
	python3 tools/cell_counts.py $(dir $@)cell_usage.rpt > $(dir $@)cells_by_module.rpt

synth-units: $(UNIT_NETLIST)

.PHONY: views synth synth-units

# ---- Layout -----------------------------------------------------------------
FLOW_CONFIG  := flow/config.mk
FLOW_WORK    := $(CURDIR)/$(BUILD)/orfs
FLOW_RESULTS := $(BUILD)/orfs/results/sky130hd/evp/base
FLOW         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) $(FLOW_TOOL_VARS)
KIT_VIEWS    := $(SRAM_LIBS) $(SRAM_LEFS) $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(FAST_LIB)

FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
PLACE_ODB     := $(FLOW_RESULTS)/3_6_place_repair_timing.odb
PLACE_DEF     := $(BUILD)/place/evp_placed.def
GROUTE_ODB    := $(BUILD)/groute/evp_groute.odb
GROUTE_DEF    := $(BUILD)/groute/evp_groute.def

# ---- Floorplan --------------------------------------------------------------
$(STAMPS)/floorplan.sum: always | $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_CONFIG) flow/floorplan.mk tools/tools.mk $(KIT_VIEWS) \
	    flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl flow/scan_replace.tcl)

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sum | $(SRAM_VIEW_LIBS)
	@mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

floorplan: $(FLOORPLAN_ODB)

# ---- Placement --------------------------------------------------------------
$(STAMPS)/place.sum: always | $(FLOORPLAN_ODB)
	$(call stamp,$(FLOORPLAN_ODB) $(FLOW_CONFIG) flow/place.mk flow/scan_stitch.tcl flow/capture_place.tcl)

$(PLACE_ODB): $(STAMPS)/place.sum
	$(FLOW) do-place do-3_6_place_repair_timing

$(STAMPS)/place_report.sum: always | $(PLACE_ODB)
	$(call stamp,$(PLACE_ODB) $(SDC_FILES) flow/placed_report.tcl flow/slack_by_unit.py)

$(PLACE_DEF): $(STAMPS)/place_report.sum
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$(PLACE_ODB) LAYOUT_DEF=$@ REPORT_DIR=$(dir $@) \
	    $(call run_layout_script,flow/placed_report.tcl,$(dir $@)placed_report.log)
	python3 flow/slack_by_unit.py $(dir $@)placed_endpoints.rpt > $(dir $@)placed_units.rpt

place: $(PLACE_DEF)

# ---- Global route -----------------------------------------------------------
$(STAMPS)/groute.sum: always | $(PLACE_ODB)
	$(call stamp,$(PLACE_ODB) $(SDC_FILES) flow/global_route.tcl flow/slack_by_unit.py)

$(GROUTE_DEF): $(STAMPS)/groute.sum
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$(PLACE_ODB) LAYOUT_OUT=$(GROUTE_ODB) LAYOUT_DEF=$@ REPORT_DIR=$(dir $@) \
	    $(call run_layout_script,flow/global_route.tcl,$(dir $@)global_route.log)
	python3 flow/slack_by_unit.py $(dir $@)groute_endpoints.rpt > $(dir $@)groute_units.rpt

groute: $(PLACE_DEF) $(GROUTE_DEF)

# ---- Checks -----------------------------------------------------------------
early: $(PLACE_DEF)
	signoff run signoff/evp.toml --early $(PLACE_DEF) --out build/signoff_early

check-floorplan: $(PLACE_DEF)
	python3 tests/check_floorplan.py --def $(PLACE_DEF) --config $(FLOW_CONFIG)

# ---- Pictures ---------------------------------------------------------------
PICTURES := $(BUILD)/pictures

pictures: $(PLACE_DEF) $(GROUTE_DEF)
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACE_DEF) PICTURE=$(PICTURES)/evp_placed.png PICTURE_WIDTH=1600 \
	    openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(PICTURES)/picture.log 2>&1
	python3 flow/placement_map.py --def $(PLACE_DEF) --lef $(CELL_LEF) $(SRAM_LEFS) \
	    --out $(PICTURES)/evp_placed_small.png
	python3 flow/congestion_map.py --def $(PLACE_DEF) --congestion $(BUILD)/groute/congestion.rpt \
	    --out $(PICTURES)/evp_congestion.png
	test -s $(PICTURES)/evp_placed.png && test -s $(PICTURES)/evp_placed_small.png

# ---- CI ---------------------------------------------------------------------
# Each part runs even when an earlier one fails, and the target fails if any
# of them did.
ci-flow:
	@status=0; \
	$(MAKE) --no-print-directory groute          || status=1; \
	$(MAKE) --no-print-directory early           || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

.PHONY: floorplan place groute early check-floorplan pictures ci-flow
