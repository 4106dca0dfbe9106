# -----------------------------------------------------------------------------
# lowpower.mk
# The low-power revision: sown layout, checks and sign-off
# -----------------------------------------------------------------------------

# Included by the Makefile after the layout settings. The revision's RTL is a
# copy of rtl/ with eco/abort_fix.patch and eco/lowpower.patch applied
# (DESIGN_PATCHES of flow/layouts/lowpower.mk). Its layout is routed by the
# flow, and the spare field is sown into it by the stage of eco/fix.mk. The
# targets read the lowpower layout's settings, so from another layout they
# call make again with it.
LP_CHECK_PARTS       := spares-field spares-banned spares-hold-share lowpower-floorplan lowpower-scan-sim \
                        spares-equiv
LP_GRADE_CHECK_PARTS := spares-route-check lowpower-clock-report lowpower-current-density lowpower-gate-paths
LP_TARGETS           := lowpower lowpower-checks lowpower-grade-checks signoff-lp-grade lowpower-floorplan \
                        lowpower-scan-sim lowpower-clock-report lowpower-current-density lowpower-gate-paths \
                        lowpower-map

ifneq ($(LAYOUT),lowpower)
$(LP_TARGETS):
	@$(MAKE) --no-print-directory LAYOUT=lowpower $@

.PHONY: $(LP_TARGETS)
else

# ---- Layout -----------------------------------------------------------------
# The routed revision with its spare field, the part that is signed off. The
# seeded groups at each lane's compare_valid count within the share of their
# tile, so that the centre region takes no more of the field than its
# cells' share (eco/spares.tcl).
SPARES_SEED_SHARE := 1
LP_LAYOUT := $(SPARES_BUILD)/final
LP_ODB    := $(LP_LAYOUT)/evp.odb

lowpower: $(SPARES_DEF)

# ---- Antennas ---------------------------------------------------------------
# Each net that sign-off's antenna check fails after the sowing is routed
# again whole below met5 (eco/antenna_reroute.sh), because the layout tool's
# own check passes a met4 branch that reaches a macro input pin through met5.
SPARES_ANTENNA_LAYERS := met1-met4

$(SPARES_DEF): eco/antenna_reroute.sh eco/antenna_check.tcl

# ---- Checks -----------------------------------------------------------------
# Those that do not depend on the grade, then those of one grade (GRADE).
# The field is sown after placement, so the floorplan check reads the placed
# layout, whose cells the sowing does not move.
lowpower-floorplan: $(SPARES_DEF)
	@$(MAKE) --no-print-directory check-floorplan

lowpower-scan-sim: $(SPARES_DEF)
	@$(MAKE) --no-print-directory scan-sim CHECK_DEF=$(SPARES_DEF) NETCHECK=$(SPARES_BUILD)/netcheck

lowpower-clock-report: $(SPARES_DEF)
	@$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(LP_ODB) CLOCK_DIR=$(SPARES_BUILD)/clock_$(GRADE)

lowpower-current-density: $(SPARES_DEF)
	@$(MAKE) --no-print-directory current-density IR_DIR=$(SIGNOFF_OUT)/ir DENSITY_DEF=$(SPARES_DEF)

# Setup and hold at the enable of each macro port's clock gate at the slow
# and fast corners, and the insertion delay of each macro clock pin against
# the registers that capture its read data, on the grade's sign-off
# parasitics
lowpower-gate-paths: $(SPARES_DEF)
	@status=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    case $$corner in ss*) lib=$(SLOW_LIB);; *) lib=$(FAST_LIB);; esac; \
	    report=$(SPARES_BUILD)/gate_paths_$(GRADE)_$$corner.rpt; \
	    rm -f $$report; \
	    $(GRADE_ENV) CORNER_LIB=$$lib LAYOUT_ODB=$(LP_ODB) PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    PATHS_REPORT=$$report \
	        $(call run_layout_script,eco/gate_paths.tcl,$(SPARES_BUILD)/gate_paths_$(GRADE)_$$corner.log) || status=1; \
	    echo "$$corner:"; cat $$report 2>/dev/null || { echo "no report"; status=1; }; \
	done; exit $$status

lowpower-checks:
	$(call run_parts,$(LP_CHECK_PARTS),lowpower checks)

lowpower-grade-checks:
	$(call run_parts,$(LP_GRADE_CHECK_PARTS),lowpower checks at $(GRADE))

# The spare field over the placed cells of the revision
lowpower-map: $(SPARES_DEF)
	@mkdir -p $(SPARES_BUILD)/pictures
	python3 flow/spares_map.py --def $(SPARES_DEF) --lef $(CELL_LEF) $(SRAM_VIEW_LEFS) \
	    --out $(SPARES_BUILD)/pictures/evp_lowpower_spares.png --scale 2.5

# ---- Sign-off ---------------------------------------------------------------
signoff-lp-grade: $(SPARES_DEF) $(SYNTH_NETLIST) $(DESIGN_FILE)
	@$(MAKE) --no-print-directory signoff-grade

.PHONY: $(LP_TARGETS)
endif
