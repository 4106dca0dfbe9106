# -----------------------------------------------------------------------------
# Makefile
# Build of the evp block from RTL to GDS
# -----------------------------------------------------------------------------

SHELL         := /bin/bash
THREADS       := 8
.DEFAULT_GOAL := ci-flow

# ---- Layout -----------------------------------------------------------------
# LAYOUT picks the outline: release (build/evp, signoff/evp.toml) or
# compact (build/compact, signoff/evp_compact.toml). Its settings stand in
# flow/layouts/, which the flow's configuration reads too.
LAYOUT         ?= release
LAYOUT_FILES   := flow/layouts/$(LAYOUT).mk
ifeq ($(wildcard $(LAYOUT_FILES)),)
$(error No layout settings $(LAYOUT_FILES))
endif
include $(LAYOUT_FILES)
LAYOUT_FILES   += $(PIN_ORDER_FILE)
BUILD          ?= build/$(if $(filter release,$(LAYOUT)),evp,$(LAYOUT))

# ---- Grade ------------------------------------------------------------------
# The flow times the layout at EVP_CORE_PERIOD, the period of its FLOW_GRADE.
# Sign-off, the clock report, the route check and the views judge one grade
# at a time, by default that one, and read its own period.
GRADE          ?= $(FLOW_GRADE)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error Layout $(LAYOUT) has no grade $(GRADE), only $(GRADES))
endif
GRADE_PERIOD   := $(GRADE_PERIOD_$(GRADE))
GRADE_ENV      := EVP_CORE_PERIOD=$(GRADE_PERIOD) EVP_CROSSING_BOUND=$(GRADE_PERIOD)
GRADE_SUFFIX   := $(if $(filter release,$(LAYOUT)),,_$(GRADE))
SIGNOFF_CONFIG := signoff/$(GRADE_CONFIG_$(GRADE)).toml
SIGNOFF_OUT    ?= build/signoff$(GRADE_SUFFIX)
ifneq ($(LAYOUT),release)
NETCHECK       ?= $(BUILD)/netcheck
endif

include tools/tools.mk

# ---- Kit --------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS        := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

TECH_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB  := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYP_LIB   := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB  := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)

# Cells kept out of synthesis: the platform's probe and low-power cells, and
# the enable flops, whose scan twin costs twice the setup of the others.
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
            sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* \
            sky130_fd_sc_hd__edfxbp_*

# ---- Kit update --------------------------------------------------------------
# A layout built under the kit update leaves the banned cells out of
# synthesis as well, and its stages read the wire RC and extraction rules
# that make kit-update writes to its own build folder.
ifeq ($(KIT_UPDATE),1)
DONT_USE      += $(KIT_BANNED)
KIT_OUT       := $(BUILD)/kit
LAYOUT_KIT    := $(KIT_OUT)/kit_update.json
LAYOUT_SET_RC := $(KIT_OUT)/set_rc.tcl
LAYOUT_RCX_DIR := $(KIT_OUT)
else
LAYOUT_KIT    :=
LAYOUT_SET_RC := $(PLATFORM_DIR)/setRC.tcl
LAYOUT_RCX_DIR :=
endif
LAYOUT_KIT_FILES := $(if $(LAYOUT_KIT),$(LAYOUT_SET_RC) $(foreach corner,min nom max,$(LAYOUT_RCX_DIR)/rcx_$(corner).rules))

export PLATFORM_DIR CELL_DIR SRAM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB \
       SRAM_LEFS DONT_USE THREADS LAYOUT_SET_RC LAYOUT_RCX_DIR

# ---- Design -----------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
DESIGN_FILE := design.json

# ---- Patched design ---------------------------------------------------------
# A layout that names DESIGN_PATCHES is built from a copy of rtl/ with the
# patches applied in order, and a design file that names the copy, for
# sign-off and the project's checks. Both are written again whenever rtl/,
# a patch or design.json changes.
ifneq ($(DESIGN_PATCHES),)
DESIGN_FILE    := $(BUILD)/design.json
DESIGN_RTL_DIR := $(BUILD)/rtl
RELEASED_FILES := $(RTL_FILES)
RTL_FILES      := $(patsubst rtl/%,$(DESIGN_RTL_DIR)/%,$(RTL_FILES))

$(DESIGN_FILE): $(RELEASED_FILES) $(DESIGN_PATCHES) design.json
	@rm -rf $(DESIGN_RTL_DIR) && mkdir -p $(DESIGN_RTL_DIR)
	cp $(RELEASED_FILES) $(DESIGN_RTL_DIR)/
	for patch in $(DESIGN_PATCHES); do patch --no-backup-if-mismatch --fuzz=0 -s -p1 -d $(BUILD) < $$patch || exit 1; done
	python3 -c 'import json,sys; d=json.load(open("design.json")); \
	    d["files"]=[f.replace("rtl/","$(DESIGN_RTL_DIR)/",1) for f in d["files"]]; \
	    json.dump(d,open(sys.argv[1],"w"),indent=2)' $@

$(RTL_FILES): $(DESIGN_FILE)
endif

design-rtl: $(DESIGN_FILE)

.PHONY: design-rtl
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
SRAM_VIEW_LEFS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)
export SRAM_VIEW_LIBS SRAM_VIEW_LEFS

$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(VIEWS)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The macro LEFs give no gate area, so the antenna check and repair would
# pass any wire into them. Every input pin gets the area of a small gate.
$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(VIEWS)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The platform's layer map leaves out the metal fill, which would stream to
# layers of no meaning. Fill goes to the kit's fill datatype (28) of each
# metal's mask layer.
STREAM_TECH := $(VIEWS)/sky130hd.lyt
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'

$(STREAM_TECH): $(PLATFORM_DIR)/sky130hd.lyt
	@mkdir -p $(VIEWS)
	sed -e "/<lefdef>/,/<\/lefdef>/ s|<layer-map>layer_map(|<layer-map>layer_map($(FILL_LAYERS);|" $< > $@

# ---- Technology view --------------------------------------------------------
# The technology LEF gives a minimum enclosed area on met1 and met2 alone, so
# the router does not see holes on met3 and met4 that the kit's deck fails
# (m3.7 and m4.7, 0.2 um2), such as a loop of wire against a macro pin. The
# layout reads a copy with the deck's area on both layers, and the copy is
# refused unless each of them took it once.
TECH_VIEW_LEF := $(VIEWS)/sky130_fd_sc_hd.tlef
HOLE_AREA     := 0.2

$(TECH_VIEW_LEF): $(TECH_LEF)
	@mkdir -p $(VIEWS)
	sed -e '/^LAYER met[34]$$/,/^END met[34]$$/ s/^\( *\)AREA .*/&\n\1MINENCLOSEDAREA $(HOLE_AREA) ;/' $< > $@.new
	test "$$(sed -n '/^LAYER met[34]$$/,/^END met[34]$$/ p' $@.new | grep -c '^ *MINENCLOSEDAREA')" = 2
	mv $@.new $@

kit-views: $(SRAM_VIEW_LIBS) $(SRAM_VIEW_LEFS) $(STREAM_TECH) $(TECH_VIEW_LEF)

# ---- Synthesis --------------------------------------------------------------
SYNTH_NETLIST := $(BUILD)/synth/evp.v

$(STAMPS)/synth.sum: always $(filter-out design.json,$(DESIGN_FILE))
	$(call stamp,$(wildcard design.json) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(SRAM_LIBS) \
	    $(LAYOUT_FILES) $(if $(LAYOUT_KIT),eco/banned_patterns.txt))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum $(SRAM_VIEW_LIBS) $(LAYOUT_KIT)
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

.PHONY: kit-views synth synth-units

# ---- Layout -----------------------------------------------------------------
FLOW_CONFIG  := flow/config.mk
FLOW_WORK    := $(CURDIR)/$(BUILD)/orfs
FLOW_RESULTS := $(BUILD)/orfs/results/sky130hd/evp/base
FLOW         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) $(FLOW_TOOL_VARS) \
                EVP_LAYOUT=$(LAYOUT) EVP_BUILD=$(CURDIR)/$(BUILD)
KIT_VIEWS    := $(SRAM_LIBS) $(SRAM_LEFS) $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(FAST_LIB)

FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
PLACE_ODB     := $(FLOW_RESULTS)/3_6_place_repair_timing.odb
PLACE_DEF     := $(BUILD)/place/evp_placed.def
GROUTE_ODB    := $(BUILD)/groute/evp_groute.odb
GROUTE_DEF    := $(BUILD)/groute/evp_groute.def

# ---- Floorplan --------------------------------------------------------------
$(STAMPS)/floorplan.sum: always | $(SYNTH_NETLIST) $(SRAM_VIEW_LEFS) $(TECH_VIEW_LEF) $(LAYOUT_KIT)
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_CONFIG) flow/floorplan.mk tools/tools.mk $(KIT_VIEWS) \
	    $(LAYOUT_FILES) $(LAYOUT_KIT_FILES) \
	    $(SRAM_VIEW_LEFS) $(TECH_VIEW_LEF) flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl flow/scan_replace.tcl \
	    flow/route_layers.tcl)

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sum | $(SRAM_VIEW_LIBS)
	@mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

floorplan: $(FLOORPLAN_ODB)

# ---- Placement --------------------------------------------------------------
$(STAMPS)/place.sum: always | $(FLOORPLAN_ODB)
	$(call stamp,$(FLOORPLAN_ODB) $(FLOW_CONFIG) flow/place.mk $(LAYOUT_FILES) flow/regions.tcl flow/scan_stitch.tcl \
	    flow/capture_place.tcl flow/drop_screens.tcl flow/tie_padding.tcl flow/repair_setup.tcl)

$(PLACE_ODB): $(STAMPS)/place.sum
	$(FLOW) do-place do-3_6_place_repair_timing

$(STAMPS)/place_report.sum: always | $(PLACE_ODB)
	$(call stamp,$(PLACE_ODB) $(SDC_FILES) flow/placed_report.tcl flow/slack_by_unit.py $(LAYOUT_KIT_FILES) $(LAYOUT_FILES) flow/drop_screens.tcl)

$(PLACE_DEF): $(STAMPS)/place_report.sum
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$(PLACE_ODB) LAYOUT_DEF=$@ REPORT_DIR=$(dir $@) \
	    $(call run_layout_script,flow/placed_report.tcl,$(dir $@)placed_report.log)
	python3 flow/slack_by_unit.py $(dir $@)placed_endpoints.rpt > $(dir $@)placed_units.rpt

place: $(PLACE_DEF)

# ---- Global route -----------------------------------------------------------
$(STAMPS)/groute.sum: always | $(PLACE_ODB)
	$(call stamp,$(PLACE_ODB) $(SDC_FILES) flow/global_route.tcl flow/slack_by_unit.py $(LAYOUT_KIT_FILES) $(LAYOUT_FILES) flow/drop_screens.tcl)

$(GROUTE_DEF): $(STAMPS)/groute.sum
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$(PLACE_ODB) LAYOUT_OUT=$(GROUTE_ODB) LAYOUT_DEF=$@ REPORT_DIR=$(dir $@) \
	    $(call run_layout_script,flow/global_route.tcl,$(dir $@)global_route.log)
	python3 flow/slack_by_unit.py $(dir $@)groute_endpoints.rpt > $(dir $@)groute_units.rpt

groute: $(PLACE_DEF) $(GROUTE_DEF)

# ---- Clock tree -------------------------------------------------------------
# The stock tree step starts from 3_place.odb, which holds the placement
# before its timing repair, so the repaired placement is copied over it.
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
CTS_DEF := $(BUILD)/cts/evp_cts.def

$(STAMPS)/cts.sum: always | $(PLACE_ODB)
	$(call stamp,$(PLACE_ODB) $(SDC_FILES) $(FLOW_CONFIG) flow/cts.mk $(LAYOUT_FILES) tools/tools.mk \
	    flow/clock_tree.tcl flow/clock_sinks.tcl flow/tie_padding.tcl flow/free_regions.tcl)

$(CTS_ODB): $(STAMPS)/cts.sum
	cp $(PLACE_ODB) $(FLOW_RESULTS)/3_place.odb
	$(FLOW) do-cts

$(STAMPS)/cts_report.sum: always | $(CTS_ODB)
	$(call stamp,$(CTS_ODB) $(SDC_FILES) flow/stage_report.tcl flow/drop_screens.tcl $(LAYOUT_KIT_FILES) $(LAYOUT_FILES))

$(CTS_DEF): $(STAMPS)/cts_report.sum
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$(CTS_ODB) LAYOUT_DEF=$@ REPORT_DIR=$(dir $@) REPORT_STAGE=cts REPORT_PARASITICS=placement \
	    $(call run_layout_script,flow/stage_report.tcl,$(dir $@)cts_report.log)

cts: $(PLACE_DEF) $(CTS_DEF)

# ---- Routing ----------------------------------------------------------------
# Global route with its repairs and the antenna hook, then detailed route
# with filler cells, each from the stock flow.
GRT_ODB       := $(FLOW_RESULTS)/5_1_grt.odb
GRT_DEF       := $(BUILD)/grt/evp_grt.def
ROUTE_ODB     := $(FLOW_RESULTS)/5_route.odb
ROUTE_DEF     := $(BUILD)/route/evp_route.def
FLOW_REPORTS  := $(BUILD)/orfs/reports/sky130hd/evp/base
ROUTE_SCRIPTS := flow/route.mk flow/route_setup.tcl flow/route_layers.tcl flow/post_global_route.tcl \
                 flow/port_clock.tcl flow/clock_sinks.tcl flow/antenna_repair.tcl flow/tie_padding.tcl \
                 flow/clock_balance.tcl

$(STAMPS)/grt.sum: always | $(CTS_ODB)
	$(call stamp,$(CTS_ODB) $(ROUTE_SCRIPTS) $(LAYOUT_FILES))

$(GRT_ODB): $(STAMPS)/grt.sum
	$(FLOW) do-5_1_grt

$(STAMPS)/grt_report.sum: always | $(GRT_ODB)
	$(call stamp,$(GRT_ODB) $(SDC_FILES) flow/stage_report.tcl flow/drop_screens.tcl $(LAYOUT_KIT_FILES) $(LAYOUT_FILES))

$(GRT_DEF): $(STAMPS)/grt_report.sum
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$(GRT_ODB) LAYOUT_DEF=$@ REPORT_DIR=$(dir $@) REPORT_STAGE=grt REPORT_PARASITICS=global \
	    $(call run_layout_script,flow/stage_report.tcl,$(dir $@)grt_report.log)
	cp $(FLOW_REPORTS)/congestion.rpt $(dir $@)congestion.rpt

$(STAMPS)/route.sum: always | $(GRT_ODB)
	$(call stamp,$(GRT_ODB) $(ROUTE_SCRIPTS) $(LAYOUT_FILES))

$(ROUTE_ODB): $(STAMPS)/route.sum
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(STAMPS)/route_report.sum: always | $(ROUTE_ODB)
	$(call stamp,$(ROUTE_ODB) $(SDC_FILES) flow/stage_report.tcl flow/drop_screens.tcl $(LAYOUT_KIT_FILES) $(LAYOUT_FILES))

$(ROUTE_DEF): $(STAMPS)/route_report.sum
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$(ROUTE_ODB) LAYOUT_DEF=$@ REPORT_DIR=$(dir $@) REPORT_STAGE=route REPORT_PARASITICS=extracted \
	    $(call run_layout_script,flow/stage_report.tcl,$(dir $@)route_report.log)
	cp $(FLOW_REPORTS)/5_route_drc.rpt $(dir $@)route_drc.rpt

route-global: $(PLACE_DEF) $(CTS_DEF) $(GRT_DEF)

route-detail: route-global $(ROUTE_DEF)

# ---- Fill and final ---------------------------------------------------------
# Metal fill by the stock flow, then the final database with its supply
# connections, its DEF and timing on extracted wires, and the GDS from that
# DEF.
FILL_ODB   := $(FLOW_RESULTS)/6_1_fill.odb
FINAL      := $(BUILD)/final
FINAL_ODB  := $(FINAL)/evp.odb
FINAL_DEF  := $(FINAL)/evp.def
FINAL_GDS  := $(FINAL)/evp.gds
CELL_GDS   := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

$(STAMPS)/fill.sum: always | $(ROUTE_ODB)
	$(call stamp,$(ROUTE_ODB) flow/route.mk)

$(FILL_ODB): $(STAMPS)/fill.sum
	$(FLOW) do-6_1_fill do-6_1_fill.sdc

$(STAMPS)/final.sum: always | $(FILL_ODB)
	$(call stamp,$(FILL_ODB) $(SDC_FILES) flow/final.tcl flow/stage_report.tcl $(LAYOUT_KIT_FILES) $(LAYOUT_FILES) flow/drop_screens.tcl)

$(FINAL_DEF): $(STAMPS)/final.sum
	@mkdir -p $(FINAL)
	LAYOUT_ODB=$(FILL_ODB) LAYOUT_OUT=$(FINAL_ODB) \
	    $(call run_layout_script,flow/final.tcl,$(FINAL)/final.log)
	LAYOUT_ODB=$(FINAL_ODB) LAYOUT_DEF=$@ REPORT_DIR=$(FINAL)/ REPORT_STAGE=final REPORT_PARASITICS=extracted \
	    $(call run_layout_script,flow/stage_report.tcl,$(FINAL)/final_report.log)

$(STAMPS)/gds.sum: always | $(FINAL_DEF) $(STREAM_TECH)
	$(call stamp,$(FINAL_DEF) $(STREAM_TECH) $(CELL_GDS) flow/gds_merge.py)

$(FINAL_GDS): $(STAMPS)/gds.sum
	klayout -zz -rd tech=$(STREAM_TECH) -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_VIEW_LEFS))" \
	    -rd gds="$(CELL_GDS)" -rd layout_def=$(FINAL_DEF) -rd top=evp -rd out=$@ \
	    -r flow/gds_merge.py > $(FINAL)/gds_merge.log 2>&1

final: route-detail $(FINAL_DEF)

gds: final $(FINAL_GDS)

# ---- Clock report -----------------------------------------------------------
# One session a corner, each with that corner's library alone. CLOCK_ODB
# picks another database, such as the tree stage's.
CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_DIR ?= $(BUILD)/clock$(GRADE_SUFFIX)
# The wire RC of the estimate and the extraction rules of each corner: the
# layout's by default; a kit update gives its scaled set_rc.tcl and its
# rcx_max, rcx_nom and rcx_min rules for the slow, typical and fast corners.
CLOCK_SET_RC   ?= $(LAYOUT_SET_RC)
CLOCK_RCX_DIR  ?= $(LAYOUT_RCX_DIR)

clock-report: $(if $(filter $(FINAL_ODB),$(CLOCK_ODB)),final)
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for corner in slow typical fast; do \
	    case $$corner in slow) lib=$(SLOW_LIB); rcx=max;; typical) lib=$(TYP_LIB); rcx=nom;; \
	        *) lib=$(FAST_LIB); rcx=min;; esac; \
	    rules=$(if $(CLOCK_RCX_DIR),$(CLOCK_RCX_DIR)/rcx_$$rcx.rules,$(PLATFORM_DIR)/rcx_patterns.rules); \
	    rm -f $(CLOCK_DIR)/clock_$$corner.rpt; \
	    $(GRADE_ENV) CLOCK_SET_RC=$(CLOCK_SET_RC) CLOCK_RCX=$$rules \
	    CLOCK_CORNER=$$corner CORNER_LIB=$$lib LAYOUT_ODB=$(CLOCK_ODB) CLOCK_REPORT=$(CLOCK_DIR)/clock_$$corner.rpt \
	    PENDING_FILE=signoff/pending \
	    CLOCK_SPEF=$(CLOCK_DIR)/clock_$$corner.spef \
	        $(call run_layout_script,flow/clock_report.tcl,$(CLOCK_DIR)/clock_$$corner.log) || status=1; \
	    if [ -s $(CLOCK_DIR)/clock_$$corner.rpt ]; then cat $(CLOCK_DIR)/clock_$$corner.rpt; \
	    else echo "clock report $$corner: no report, see $(CLOCK_DIR)/clock_$$corner.log"; status=1; fi; \
	    echo; \
	done; exit $$status

# ---- Hold share -------------------------------------------------------------
HOLD_DEF ?= $(FINAL_DEF)

hold-share: $(if $(filter $(FINAL_DEF),$(HOLD_DEF)),final)
	python3 flow/hold_share.py --def $(HOLD_DEF) --lef $(CELL_LEF) $(SRAM_VIEW_LEFS)

# ---- Route check ------------------------------------------------------------
# The routed layout after fill and supply connection, in each sign-off mode.
CHECK_ODB ?= $(FINAL_ODB)
CHECK_DIR ?= $(BUILD)/check$(GRADE_SUFFIX)
CHECK_ROUTE_DRC ?= $(BUILD)/route/route_drc.rpt

route-check: $(if $(filter $(FINAL_ODB),$(CHECK_ODB)),final)
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in func shift; do \
	    $(GRADE_ENV) CHECK_MODE=$$mode LAYOUT_ODB=$(CHECK_ODB) PENDING_FILE=signoff/pending \
	    ROUTE_DRC=$(CHECK_ROUTE_DRC) FINAL_DRC=$(CHECK_DIR)/final_drc.rpt \
	    CHECK_SPEF=$(CHECK_DIR)/check_$$mode.spef \
	        $(call run_layout_script,flow/route_check.tcl,$(CHECK_DIR)/check_$$mode.log) || status=1; \
	    grep -E '^(slack|open|FAIL|route check)' $(CHECK_DIR)/check_$$mode.log \
	        || { echo "route check $$mode: no verdict, see $(CHECK_DIR)/check_$$mode.log"; status=1; }; \
	done; exit $$status

# ---- Routed pictures --------------------------------------------------------
# The congestion of the global route, read before detailed routing, and the
# routed layout without the supply grid. The width keeps the routed picture
# under 300 KB.
route-pictures: $(GRT_DEF) $(ROUTE_DEF)
	@mkdir -p $(PICTURES)
	python3 flow/congestion_map.py --def $(GRT_DEF) --congestion $(BUILD)/grt/congestion.rpt \
	    --out $(PICTURES)/evp_grt_congestion.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ROUTE_DEF) PICTURE=$(PICTURES)/evp_routed.png PICTURE_WIDTH=800 \
	    SRAM_LEFS="$(SRAM_VIEW_LEFS)" openroad -no_init -threads $(THREADS) -exit flow/picture.tcl \
	    > $(PICTURES)/routed_picture.log 2>&1
	test -s $(PICTURES)/evp_routed.png && test -s $(PICTURES)/evp_grt_congestion.png

route: gds route-pictures

# ---- Route CI ---------------------------------------------------------------
# The full-size flow through detailed route, fill and the GDS merge, then the
# project's own checks of the routed layout. Each part runs even when an
# earlier one fails.
ci-route:
	@status=0; \
	$(MAKE) --no-print-directory gds          || status=1; \
	$(MAKE) --no-print-directory route-check  || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory hold-share   || status=1; \
	exit $$status

.PHONY: cts route-global route-detail final gds clock-report hold-share route-check route-pictures \
        route ci-route

# ---- Checks -----------------------------------------------------------------
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff_early

check-floorplan: $(PLACE_DEF)
	python3 tests/check_floorplan.py --def $(PLACE_DEF) --config $(FLOW_CONFIG) --layout $(LAYOUT)

# The banned cells of the kit update, in the final netlist and DEF
check-banned: final
	python3 eco/check_banned.py --patterns eco/banned_patterns.txt --netlist $(SYNTH_NETLIST) --def $(FINAL_DEF)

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

# ---- Tests ------------------------------------------------------------------
UNIT_TESTS := window front:pixel_in front:tables front:correct front:common_mode \
              back:bin back:bank back:readout ctrl

lint:
	bash tests/lint.sh

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

unit:
	@status=0; \
	for test in $(UNIT_TESTS); do \
	    script=$${test%%:*}; unit=$${test#*:}; [ "$$unit" = "$$test" ] && unit=; \
	    echo "== unit $$test"; \
	    bash tests/unit/run_$$script.sh $$unit > $(BUILD)/../unit_$${test/:/_}.log 2>&1 || status=1; \
	    grep -E '^BENCH (PASS|FAIL)' $(BUILD)/../unit_$${test/:/_}.log | tail -n 1 | grep . \
	        || echo "no BENCH verdict in $(BUILD)/../unit_$${test/:/_}.log"; \
	done; exit $$status

xcheck:
	bash tools/xcheck_sim.sh

bench:
	signoff run signoff/evp.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

# The compact layout through detailed route and fill, with its early
# sign-off, floorplan check, route check and banned cells; then the spare
# field and the metal-only fix on it, with the fixed layout's route check and
# its equivalence with the patched RTL.
COMPACT_CI_PARTS := ci-flow final route-check check-banned spares fix fix-route-check fix-equiv

ci-compact:
	@mkdir -p $(CI_LOG_DIR); status=0; \
	for part in $(COMPACT_CI_PARTS); do \
	    log=$(CI_LOG_DIR)/compact-$$part.log; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory LAYOUT=compact $$part > $$log 2>&1; then verdict=passed; \
	    else verdict=failed; fi; \
	    $(CI_REPORT) "== compact $$part" $$verdict $$start $$log 40 || verdict=failed; \
	    [ $$verdict = passed ] || status=1; \
	done; exit $$status

# The low-power revision through detailed route, fill and its spare field,
# with its early sign-off, floorplan check, route check in both modes and
# the equivalence of its netlists with the revision's RTL; then its own
# benches on that RTL.
LOWPOWER_CI_PARTS := ci-flow lowpower spares-route-check spares-equiv port-clock-test abort-reset-test \
                     gate-cells-test

ci-lowpower:
	@mkdir -p $(CI_LOG_DIR); status=0; \
	for part in $(LOWPOWER_CI_PARTS); do \
	    log=$(CI_LOG_DIR)/lowpower-$$part.log; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory LAYOUT=lowpower $$part > $$log 2>&1; then verdict=passed; \
	    else verdict=failed; fi; \
	    $(CI_REPORT) "== lowpower $$part" $$verdict $$start $$log 40 || verdict=failed; \
	    [ $$verdict = passed ] || status=1; \
	done; exit $$status

# The compact die and the low-power revision build side by side, each in
# its own folders, and their output follows when both have ended.
ci-dies:
	@mkdir -p $(CI_LOG_DIR); status=0; \
	$(MAKE) --no-print-directory ci-compact > $(CI_LOG_DIR)/ci-compact.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory ci-lowpower > $(CI_LOG_DIR)/ci-lowpower.log 2>&1 & lowpower=$$!; \
	wait $$compact || status=1; wait $$lowpower || status=1; \
	cat $(CI_LOG_DIR)/ci-compact.log $(CI_LOG_DIR)/ci-lowpower.log; exit $$status

# CI_REPORT TITLE VERDICT START LOG LINES: a part's line, its verdict lines
# and, when it failed, the last LINES lines of its log
CI_LOG_DIR := build/ci
CI_REPORT  := bash tests/ci_report.sh

# Every part runs even when an earlier one fails; the last line counts them.
# Each part writes its whole output to its own log under build/ci, and the
# console gets a line per part with its verdict, time and log, the part's
# verdict lines, and for a failing part the end of its log (ci-dies keeps
# the report of each of its own parts), so that a console view of limited
# length still shows what failed and why.
CI_PARTS := lint model-test unit mutant-tests mutant-formal mutant-kill abort-fix-test presetn-test xcheck bench \
            ci-flow ci-route scan-sim equiv presetn-ci ci-dies

ci:
	@mkdir -p $(BUILD) $(CI_LOG_DIR); passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	    log=$(CI_LOG_DIR)/$$part.log; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$part > $$log 2>&1; then verdict=passed; else verdict=failed; fi; \
	    lines=80; [ $$part = ci-dies ] && lines=300; \
	    $(CI_REPORT) "==== $$part" $$verdict $$start $$log $$lines || verdict=failed; \
	    if [ $$verdict = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: lint model-test unit xcheck bench ci ci-compact ci-lowpower ci-dies

# ---- Sign-off ---------------------------------------------------------------
# A clean rebuild of evp to GDS, the sign-off command on it, and the
# project's own checks of what sign-off does not trace; then the kit update,
# the ECO on that frozen database, its own sign-off configuration and
# checks; then the presetn fix by ECO on both frozen databases, with the
# sign-off and checks of each; then the compact layout of release 1.2, the spare field sown into
# it with the logic group of its own configuration, the metal-only ABORT fix,
# its checks and tests, its sign-off and checks at each grade; then the
# low-power revision with its spare field, its checks and benches, its
# sign-off and checks at each grade and its acquisition power; and the
# hand-off views. The compact layout itself keeps the sign-off of release
# 1.2 and is not signed again. It runs outside CI, takes about three and a
# half hours and needs about 50 GB under build/. Every part runs even when an
# earlier one fails, and the last line counts them. SIGNOFF_ARGS adds
# options, such as --record after a change of figures, and LP_SIGNOFF_ARGS
# and PRESETN_SIGNOFF_ARGS add them to the low-power revision's runs and the
# presetn fix's runs alone.
ECO_SIGNOFF_OUT       := build/signoff_eco
PRESETN_SIGNOFF_OUT     := build/signoff_presetn
PRESETN_ECO_SIGNOFF_OUT := build/signoff_eco_presetn
PRESETN_SIGNOFF_ARGS  ?=
SIGNOFF_ARGS          ?=
LP_SIGNOFF_ARGS       ?=
SIGNOFF_PARTS         := xcheck check-floorplan scan-sim equiv route-check clock-report hold-share current-density
ECO_SIGNOFF_PARTS     := kit-test eco-checks eco-current-density
FIX_SIGNOFF_PARTS     := spares signoff-spares spares-checks spares-checks-test fix fix-checks abort-fix-test \
                         abort-fix-gates abort-states spares-map
GRADE_SIGNOFF_PARTS   := signoff-fix-grade fix-grade-checks
LP_SIGNOFF_PARTS      := lowpower lowpower-checks port-clock-test port-clock-gates abort-reset-test \
                         abort-reset-gates abort-fix-gates presetn-gates lowpower-map
LP_GRADE_SIGNOFF_PARTS := signoff-lp-grade lowpower-grade-checks
LP_GATE_NETLISTS      := build/lowpower/synth/evp.v build/lowpower/spares/final/evp.v
COMPACT_GRADES        := compact fast

# The low-power revision depends on no other layout, so its layout, checks
# and benches run in the background from the start, beside the frozen, ECO
# and compact parts, and its sign-off runs follow theirs, one at a time.
signoff:
	@rm -rf build/evp build/eco build/compact build/spares build/fix build/netcheck build/handoff build/release \
	    build/abort_fix build/signoff $(ECO_SIGNOFF_OUT) build/signoff_spares build/lowpower build/port_clocks \
	    build/abort_reset build/acq_power build/abort_fix_lp build/signoff_lowpower.log \
	    build/presetn build/presetn_test build/presetn_test_lp $(PRESETN_SIGNOFF_OUT) $(PRESETN_ECO_SIGNOFF_OUT) \
	    $(foreach grade,$(COMPACT_GRADES),build/signoff_$(grade) build/signoff_$(grade)_fix build/signoff_$(grade)_lp)
	@mkdir -p build; \
	$(MAKE) --no-print-directory signoff-lowpower > build/signoff_lowpower.log 2>&1 & lowpower=$$!; \
	passed=0; failed=0; \
	echo "==== gds"; \
	if $(MAKE) --no-print-directory gds; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "==== gds failed"; fi; \
	echo "==== signoff run"; \
	if signoff run signoff/evp.toml -j $(THREADS) --out build/signoff $(SIGNOFF_ARGS) > build/signoff.log 2>&1; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "==== signoff run failed"; fi; \
	tail -n 3 build/signoff.log; \
	for part in $(SIGNOFF_PARTS); do \
	    echo "==== $$part"; \
	    if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "==== $$part failed"; fi; \
	done; \
	echo "==== eco"; \
	if $(MAKE) --no-print-directory kit-update eco; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "==== eco failed"; fi; \
	echo "==== eco signoff run"; \
	if signoff run signoff/evp_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	    > $(ECO_SIGNOFF_OUT).log 2>&1; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "==== eco signoff run failed"; fi; \
	tail -n 3 $(ECO_SIGNOFF_OUT).log; \
	for part in $(ECO_SIGNOFF_PARTS); do \
	    echo "==== $$part"; \
	    if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "==== $$part failed"; fi; \
	done; \
	echo "==== presetn eco"; \
	if $(MAKE) --no-print-directory presetn-eco; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "==== presetn eco failed"; fi; \
	for config in evp_presetn evp_eco_presetn; do \
	    case $$config in evp_presetn) out=$(PRESETN_SIGNOFF_OUT);; *) out=$(PRESETN_ECO_SIGNOFF_OUT);; esac; \
	    echo "==== $$config signoff run"; \
	    if signoff run signoff/$$config.toml -j $(THREADS) --out $$out $(SIGNOFF_ARGS) $(PRESETN_SIGNOFF_ARGS) \
	        > $$out.log 2>&1; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "==== $$config signoff run failed"; fi; \
	    tail -n 3 $$out.log; \
	done; \
	echo "==== presetn-checks"; \
	if $(MAKE) --no-print-directory presetn-checks; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "==== presetn-checks failed"; fi; \
	echo "==== compact gds"; \
	if $(MAKE) --no-print-directory LAYOUT=compact gds; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "==== compact gds failed"; fi; \
	for part in $(FIX_SIGNOFF_PARTS); do \
	    echo "==== $$part"; \
	    if $(MAKE) --no-print-directory LAYOUT=compact $$part \
	        FIX_GATE_NETLISTS="build/fix/synth/evp.v build/fix/eco/final/evp.v"; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "==== $$part failed"; fi; \
	done; \
	for grade in $(COMPACT_GRADES); do \
	    for part in $(GRADE_SIGNOFF_PARTS); do \
	        echo "==== $$grade $$part"; \
	        if $(MAKE) --no-print-directory LAYOUT=compact GRADE=$$grade $$part; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); echo "==== $$grade $$part failed"; fi; \
	    done; \
	done; \
	wait $$lowpower; \
	grep -E '^(==== |[A-Z ]+ (PASS|FAIL)|lowpower checks|lowpower parts)' build/signoff_lowpower.log; \
	counts=$$(sed -n 's/^lowpower parts: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' build/signoff_lowpower.log); \
	if [ -z "$$counts" ]; then failed=$$((failed + 1)); echo "==== lowpower parts: no count in build/signoff_lowpower.log"; \
	else set -- $$counts; passed=$$((passed + $$1)); failed=$$((failed + $$2)); fi; \
	for grade in $(COMPACT_GRADES); do \
	    for part in $(LP_GRADE_SIGNOFF_PARTS); do \
	        echo "==== lowpower $$grade $$part"; \
	        if $(MAKE) --no-print-directory LAYOUT=lowpower GRADE=$$grade $$part \
	            SIGNOFF_ARGS="$(strip $(SIGNOFF_ARGS) $(LP_SIGNOFF_ARGS))"; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); echo "==== lowpower $$grade $$part failed"; fi; \
	    done; \
	done; \
	echo "==== lowpower acquisition-power"; \
	if $(MAKE) --no-print-directory LAYOUT=lowpower acquisition-power; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "==== lowpower acquisition-power failed"; fi; \
	echo "==== views"; \
	if $(MAKE) --no-print-directory views; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "==== views failed"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The low-power revision's layout, spare field, checks and benches, with its
# own work folder for the fix's sweep on its netlists
signoff-lowpower:
	@passed=0; failed=0; \
	for part in $(LP_SIGNOFF_PARTS); do \
	    echo "==== lowpower $$part"; \
	    if $(MAKE) --no-print-directory LAYOUT=lowpower $$part LP_GATE_NETLISTS="$(LP_GATE_NETLISTS)" \
	        FIX_GATE_NETLISTS="$(LP_GATE_NETLISTS)" ABORT_FIX_WORK=build/abort_fix_lp \
	        PRESETN_GATE_NETLISTS="$(LP_GATE_NETLISTS)" PRESETN_TEST_WORK=build/presetn_test_lp; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "==== lowpower $$part failed"; fi; \
	done; \
	echo "lowpower parts: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The sign-off run of one grade of the layout, into its own folder
signoff-grade:
	@signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT).log 2>&1; \
	status=$$?; tail -n 3 $(SIGNOFF_OUT).log; exit $$status

# ---- Release ----------------------------------------------------------------
# The release bars of every configuration, on the build that make signoff
# left, one run at a time.
RELEASE_CONFIGS := evp evp_eco evp_presetn evp_eco_presetn evp_compact_fix evp_fast_fix evp_compact_lp evp_fast_lp

signoff-release:
	@rm -rf build/release; mkdir -p build/release
	@passed=0; failed=0; \
	for config in $(RELEASE_CONFIGS); do \
	    echo "==== release $$config"; \
	    if signoff run signoff/$$config.toml --release -j $(THREADS) --out build/release/$$config \
	        > build/release/$$config.log 2>&1; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "==== release $$config failed"; fi; \
	    tail -n 3 build/release/$$config.log; \
	done; \
	echo "signoff release: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The current density of the ECO's own drop analysis
eco-current-density:
	$(MAKE) --no-print-directory current-density IR_DIR=$(ECO_SIGNOFF_OUT)/ir DENSITY_DEF=build/eco/final/evp.def

.PHONY: signoff signoff-lowpower signoff-grade signoff-release eco-current-density

include tests/netlist_checks.mk
include tests/power_checks.mk
include tests/mutants.mk
include eco/kit.mk
include eco/eco.mk
include flow/views.mk
include eco/fix.mk
include eco/lowpower.mk
include tests/abort_fix.mk
include tests/abort_states.mk
include tests/port_clocks.mk
include tests/abort_reset.mk
include tests/acquisition_power.mk
include eco/presetn.mk
include tests/presetn.mk
