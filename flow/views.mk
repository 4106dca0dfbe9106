# -----------------------------------------------------------------------------
# views.mk
# Hand-off views of the frozen, ECO, compact and low-power layouts
# -----------------------------------------------------------------------------
# Included by the Makefile after its final stage, whose kit paths, memory
# views and layout call it uses.

# ---- Databases --------------------------------------------------------------
# Each folder holds evp.odb, evp.def and evp.gds.
VIEWS_FROZEN_DB  ?= $(FINAL)
VIEWS_ECO_DB     ?= build/eco/final
VIEWS_COMPACT_DB ?= build/compact/final
VIEWS_FIX_DB     ?= build/fix/eco/final
VIEWS_LP_DB      ?= build/lowpower/spares/final
VIEWS_PRESETN_DB ?= build/presetn/evp/final
VIEWS_ECO_PRESETN_DB ?= build/presetn/eco/final
VIEWS_OUT        ?= build/handoff

# ---- Extraction rules -------------------------------------------------------
# The ECO and the compact layout extract with scaled copies of the kit's
# rules, named rcx_max.rules and so on. % stands for min, nom or max.
VIEWS_FROZEN_RCX_DIR    = $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_FROZEN_RCX_FILE   = $(VIEWS_FROZEN_RCX_DIR)/rules.openrcx.sky130A.%.calibre
VIEWS_ECO_RCX_DIR      ?= build/eco/kit
VIEWS_ECO_RCX_FILE      = $(VIEWS_ECO_RCX_DIR)/rcx_%.rules
VIEWS_COMPACT_RCX_DIR  ?= build/compact/kit
VIEWS_COMPACT_RCX_FILE  = $(VIEWS_COMPACT_RCX_DIR)/rcx_%.rules
VIEWS_LP_RCX_DIR       ?= build/lowpower/kit
VIEWS_LP_RCX_FILE       = $(VIEWS_LP_RCX_DIR)/rcx_%.rules

# ---- Corners and modes ------------------------------------------------------
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   := func shift

view_lib_ss_100C_1v60 = $(SLOW_LIB)
view_lib_tt_025C_1v80 = $(TYP_LIB)
view_lib_ff_n40C_1v95 = $(FAST_LIB)
view_rc_ss_100C_1v60  = max
view_rc_tt_025C_1v80  = nom
view_rc_ff_n40C_1v95  = min

# $(call view_files,DIR)
view_files = $(1)/evp.gds $(1)/evp.lef $(1)/evp.v $(foreach mode,$(VIEW_MODES),$(1)/evp_$(mode).sdc) \
             $(foreach corner,$(VIEW_CORNERS),$(1)/evp_$(corner).lib $(1)/evp_$(corner).spef)

# $(call view_session,STEP)
# The rule sets VIEW_LOG, VIEW_OUTPUTS and VIEW_SETTINGS. A failed session
# leaves no output behind, so that the next call runs it again.
define view_session
@mkdir -p $(@D)/logs
@VIEW_STEP=$(1) EVP_CORE_PERIOD=$(VIEW_PERIOD) EVP_CROSSING_BOUND=$(VIEW_PERIOD) $(VIEW_SETTINGS) \
    $(call run_layout_script,flow/write_views.tcl,$(@D)/logs/$(VIEW_LOG).log) \
    || { rm -f $(VIEW_OUTPUTS); echo "views: $(VIEW_LOG) failed, see $(@D)/logs/$(VIEW_LOG).log"; exit 1; }
@tail -n 1 $(@D)/logs/$(VIEW_LOG).log
endef

# ---- One set of views -------------------------------------------------------
# $(call view_set,NAME,DATABASE,RULES,PERIOD)
# PERIOD is the core_clk period of the set's grade.
define view_set
$(call view_files,$(VIEWS_OUT)/$(1)): private VIEW_PERIOD = $(4)

$(VIEWS_OUT)/$(1)/evp.gds: $(2)/evp.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_OUT)/$(1)/evp.lef $(VIEWS_OUT)/$(1)/evp.v: private VIEW_LOG = abstract
$(VIEWS_OUT)/$(1)/evp.lef $(VIEWS_OUT)/$(1)/evp.v: private VIEW_OUTPUTS = $(VIEWS_OUT)/$(1)/evp.lef $(VIEWS_OUT)/$(1)/evp.v
$(VIEWS_OUT)/$(1)/evp.lef $(VIEWS_OUT)/$(1)/evp.v: private VIEW_SETTINGS = LAYOUT_ODB=$(2)/evp.odb \
    VIEW_LEF=$(VIEWS_OUT)/$(1)/evp.lef VIEW_NETLIST=$(VIEWS_OUT)/$(1)/evp.v VIEW_WORK=$(VIEWS_OUT)/$(1)/logs
$(VIEWS_OUT)/$(1)/evp.lef $(VIEWS_OUT)/$(1)/evp.v &: $(2)/evp.def $(2)/evp.odb flow/write_views.tcl
	$$(call view_session,abstract)

$(foreach corner,$(VIEW_CORNERS),
$(VIEWS_OUT)/$(1)/evp_$(corner).spef: private VIEW_LOG = spef_$(corner)
$(VIEWS_OUT)/$(1)/evp_$(corner).spef: private VIEW_OUTPUTS = $(VIEWS_OUT)/$(1)/evp_$(corner).spef
$(VIEWS_OUT)/$(1)/evp_$(corner).spef: private VIEW_SETTINGS = LAYOUT_ODB=$(2)/evp.odb \
    CORNER_LIB=$(view_lib_$(corner)) RCX_RULES=$(subst %,$(view_rc_$(corner)),$(3)) \
    VIEW_SPEF=$(VIEWS_OUT)/$(1)/evp_$(corner).spef
$(VIEWS_OUT)/$(1)/evp_$(corner).spef: $(2)/evp.def $(2)/evp.odb $(subst %,$(view_rc_$(corner)),$(3)) \
        flow/write_views.tcl | $(SRAM_VIEW_LIBS)
	$$(call view_session,spef)
)

# The constraints are resolved on the typical wires. A port delay counts
# from a register clock pin, whose latency the timer takes at each corner.
$(foreach mode,$(VIEW_MODES),
$(VIEWS_OUT)/$(1)/evp_$(mode).sdc: private VIEW_LOG = sdc_$(mode)
$(VIEWS_OUT)/$(1)/evp_$(mode).sdc: private VIEW_OUTPUTS = $(VIEWS_OUT)/$(1)/evp_$(mode).sdc
$(VIEWS_OUT)/$(1)/evp_$(mode).sdc: private VIEW_SETTINGS = LAYOUT_ODB=$(2)/evp.odb CORNER_LIB=$(TYP_LIB) \
    VIEW_MODE=$(mode) VIEW_SPEF=$(VIEWS_OUT)/$(1)/evp_tt_025C_1v80.spef VIEW_SDC=$(VIEWS_OUT)/$(1)/evp_$(mode).sdc
$(VIEWS_OUT)/$(1)/evp_$(mode).sdc: $(VIEWS_OUT)/$(1)/evp_tt_025C_1v80.spef $(SDC_FILES) $(SRAM_VIEW_LIBS) \
        flow/write_views.tcl
	$$(call view_session,sdc)
)

$(foreach corner,$(VIEW_CORNERS),
$(VIEWS_OUT)/$(1)/evp_$(corner).lib: private VIEW_LOG = liberty_$(corner)
$(VIEWS_OUT)/$(1)/evp_$(corner).lib: private VIEW_OUTPUTS = $(VIEWS_OUT)/$(1)/evp_$(corner).lib
$(VIEWS_OUT)/$(1)/evp_$(corner).lib: private VIEW_SETTINGS = LAYOUT_ODB=$(2)/evp.odb \
    CORNER_LIB=$(view_lib_$(corner)) VIEW_SDC=$(VIEWS_OUT)/$(1)/evp_func.sdc \
    VIEW_SPEF=$(VIEWS_OUT)/$(1)/evp_$(corner).spef VIEW_LIBERTY=$(VIEWS_OUT)/$(1)/evp_$(corner).lib \
    VIEW_LIBRARY=evp_$(corner) VIEW_WORK=$(VIEWS_OUT)/$(1)/logs
$(VIEWS_OUT)/$(1)/evp_$(corner).lib: $(VIEWS_OUT)/$(1)/evp_func.sdc $(VIEWS_OUT)/$(1)/evp_$(corner).spef \
        $(SRAM_VIEW_LIBS) flow/write_views.tcl
	$$(call view_session,liberty)
)

# ---- Check ------------------------------------------------------------------
views-$(1): $(call view_files,$(VIEWS_OUT)/$(1))
	python3 tests/check_views.py --interface doc/interface.rst --dir $(VIEWS_OUT)/$(1) --def $(2)/evp.def \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --core-period $(4)
	cd $(VIEWS_OUT)/$(1) && sha256sum $(notdir $(call view_files,$(VIEWS_OUT)/$(1))) > SHA256SUMS
endef

# The compact layout has a set for each grade, alike but for the SDC and
# Liberty views.
$(eval $(call view_set,frozen,$(VIEWS_FROZEN_DB),$(VIEWS_FROZEN_RCX_FILE),9.765625))
$(eval $(call view_set,eco,$(VIEWS_ECO_DB),$(VIEWS_ECO_RCX_FILE),9.765625))
$(eval $(call view_set,frozen_presetn,$(VIEWS_PRESETN_DB),$(VIEWS_FROZEN_RCX_FILE),9.765625))
$(eval $(call view_set,eco_presetn,$(VIEWS_ECO_PRESETN_DB),$(VIEWS_ECO_RCX_FILE),9.765625))
$(eval $(call view_set,compact,$(VIEWS_COMPACT_DB),$(VIEWS_COMPACT_RCX_FILE),9.765625))
$(eval $(call view_set,fast,$(VIEWS_COMPACT_DB),$(VIEWS_COMPACT_RCX_FILE),8.680556))
$(eval $(call view_set,compact_fix,$(VIEWS_FIX_DB),$(VIEWS_COMPACT_RCX_FILE),9.765625))
$(eval $(call view_set,fast_fix,$(VIEWS_FIX_DB),$(VIEWS_COMPACT_RCX_FILE),8.680556))
$(eval $(call view_set,compact_lp,$(VIEWS_LP_DB),$(VIEWS_LP_RCX_FILE),9.765625))
$(eval $(call view_set,fast_lp,$(VIEWS_LP_DB),$(VIEWS_LP_RCX_FILE),8.680556))

# ---- Targets ----------------------------------------------------------------
views: views-frozen views-eco views-frozen_presetn views-eco_presetn views-compact views-fast views-compact_fix \
       views-fast_fix views-compact_lp views-fast_lp

.PHONY: views views-frozen views-eco views-frozen_presetn views-eco_presetn views-compact views-fast \
        views-compact_fix views-fast_fix views-compact_lp views-fast_lp

# ---- Port timing --------------------------------------------------------------
# The port timing and clock insertion delay that doc/integration.rst lists,
# read from the Liberty views of each set (flow/port_timing.py).
port-timing:
	python3 flow/port_timing.py $(VIEWS_OUT)/frozen
	python3 flow/port_timing.py $(VIEWS_OUT)/eco
	python3 flow/port_timing.py $(VIEWS_OUT)/frozen_presetn
	python3 flow/port_timing.py $(VIEWS_OUT)/eco_presetn
	python3 flow/port_timing.py $(VIEWS_OUT)/compact
	python3 flow/port_timing.py $(VIEWS_OUT)/fast
	python3 flow/port_timing.py $(VIEWS_OUT)/compact_fix
	python3 flow/port_timing.py $(VIEWS_OUT)/fast_fix
	python3 flow/port_timing.py $(VIEWS_OUT)/compact_lp
	python3 flow/port_timing.py $(VIEWS_OUT)/fast_lp

.PHONY: port-timing
