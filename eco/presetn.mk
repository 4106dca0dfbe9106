# -----------------------------------------------------------------------------
# presetn.mk
# presetn handshake fix of the frozen die by ECO
# -----------------------------------------------------------------------------

# The fix is eco/presetn_fix.patch with eco/presetn_request.patch and
# eco/presetn_clear.patch. Its copy of the RTL and that copy's synthesis
# belong to layout presetn (flow/layouts/presetn.mk), and the ECO runs on two
# routed databases of the frozen die: the frozen layout itself (stage evp)
# and the kit-update ECO (stage eco). Each stage adds fourteen cells in free
# sites and routes their nets around the held wiring. The targets run
# with the frozen layout's settings, whose views both databases read.
PRESETN_TARGETS := presetn-eco presetn-checks presetn-ci

ifneq ($(LAYOUT),release)
$(PRESETN_TARGETS):
	@$(MAKE) --no-print-directory LAYOUT=release $@

.PHONY: $(PRESETN_TARGETS)
else

PRESETN_BUILD   := build/presetn
PRESETN_DESIGN  := $(PRESETN_BUILD)/design.json
PRESETN_SYNTH   := $(PRESETN_BUILD)/synth/evp.v
PRESETN_STAGES  := evp eco
PRESETN_START_evp := $(FINAL)
PRESETN_START_eco := $(ECO_FINAL)

# Search window round the psel loads (um), routing layers and attempts
PRESETN_WINDOW      ?= 40
PRESETN_ROUTE_LAYERS ?= met1-met3
PRESETN_ATTEMPTS    ?= 3

PRESETN_ROUTE_ENV = TECH_VIEW_LEF=$(TECH_VIEW_LEF) CELL_LEF=$(CELL_LEF) SRAM_VIEW_LEFS='$(SRAM_VIEW_LEFS)' \
                    LAYOUT_RUN='$(LAYOUT_RUN)' ECO_ROUTE_ROUNDS=3 ECO_ROUTE_MARGIN=20 ECO_FILL_CLEARANCE=3
PRESETN_SCRIPTS   = eco/presetn_eco.tcl eco/prune_routes.py eco/eco_route.sh eco/route_nets.tcl \
                    eco/splice_routes.py eco/finish_stage.tcl eco/drc_blockages.py flow/gds_merge.py

# ---- Patched RTL and synthesis -------------------------------------------------
# A check called with SYNTH_NETLIST set to the patched synthesis already has
# the Makefile's own rule for it.
$(PRESETN_DESIGN): always
	@$(MAKE) --no-print-directory LAYOUT=presetn design-rtl

ifneq ($(SYNTH_NETLIST),$(PRESETN_SYNTH))
$(PRESETN_SYNTH): always
	@$(MAKE) --no-print-directory LAYOUT=presetn synth
endif

# ---- ECO stages -------------------------------------------------------------
# $(call presetn_stage,STAGE): the fix on the start database of STAGE. An
# attempt whose routes leave DRC markers is repeated with the new cells kept
# out of the markers' areas.
define presetn_stage
$(PRESETN_BUILD)/$(1)/final/evp.def: $(PRESETN_START_$(1))/evp.def $(PRESETN_SCRIPTS) $(TECH_VIEW_LEF) \
                                     $(SRAM_VIEW_LEFS) $(STREAM_TECH)
	@mkdir -p $(PRESETN_BUILD)/$(1)
	@rm -f $(PRESETN_BUILD)/$(1)/avoid.txt && touch $(PRESETN_BUILD)/$(1)/avoid.txt
	@for attempt in $$$$(seq $(PRESETN_ATTEMPTS)); do \
	    echo "presetn $(1): attempt $$$$attempt"; \
	    PRESETN_START_ODB=$(PRESETN_START_$(1))/evp.odb PRESETN_OUT=$(PRESETN_BUILD)/$(1) \
	    PRESETN_WINDOW=$(PRESETN_WINDOW) PRESETN_AVOID=$(PRESETN_BUILD)/$(1)/avoid.txt \
	        $(call run_layout_script,eco/presetn_eco.tcl,$(PRESETN_BUILD)/$(1)/presetn_eco.log) || exit 1; \
	    grep -h -E '^\[(INFO|WARNING) (UKN|EVP)-' $(PRESETN_BUILD)/$(1)/presetn_eco.log; \
	    python3 eco/prune_routes.py --def $(PRESETN_BUILD)/$(1)/connected.def \
	        --changes $(PRESETN_BUILD)/$(1)/pin_changes.txt --out $(PRESETN_BUILD)/$(1)/pruned.def \
	        --joins $(PRESETN_BUILD)/$(1)/joins.txt > $(PRESETN_BUILD)/$(1)/prune.log || exit 1; \
	    tail -n 1 $(PRESETN_BUILD)/$(1)/prune.log; \
	    if $(PRESETN_ROUTE_ENV) bash eco/eco_route.sh $(PRESETN_BUILD)/$(1) $(PRESETN_BUILD)/$(1)/pruned.def \
	        $(PRESETN_BUILD)/$(1)/route_nets.txt $(PRESETN_ROUTE_LAYERS) $(PRESETN_BUILD)/$(1)/joins.txt; then break; fi; \
	    [ $$$$attempt -lt $(PRESETN_ATTEMPTS) ] || exit 1; \
	    python3 eco/drc_blockages.py --drc $(PRESETN_BUILD)/$(1)/final/drc.rpt \
	        --nets $(PRESETN_BUILD)/$(1)/route_nets.txt --blockages /dev/null \
	        --areas $(PRESETN_BUILD)/$(1)/avoid.txt; \
	done
	klayout -zz -rd tech=$(STREAM_TECH) -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_VIEW_LEFS))" \
	    -rd gds="$(CELL_GDS)" -rd layout_def=$$@ -rd top=evp -rd out=$(PRESETN_BUILD)/$(1)/final/evp.gds \
	    -r flow/gds_merge.py > $(PRESETN_BUILD)/$(1)/final/gds_merge.log 2>&1
	@test -s $(PRESETN_BUILD)/$(1)/final/evp.gds || { echo "presetn $(1): no GDS"; exit 1; }
endef
$(foreach stage,$(PRESETN_STAGES),$(eval $(call presetn_stage,$(stage))))

# The patched RTL and its synthesis come with the stages, since sign-off of
# the mended layouts reads them.
presetn-eco: $(foreach stage,$(PRESETN_STAGES),$(PRESETN_BUILD)/$(stage)/final/evp.def) $(PRESETN_DESIGN) \
             $(PRESETN_SYNTH)

# ---- Checks -----------------------------------------------------------------
# The banned cells of the kit update in the eco stage; for each stage the
# hold share, scan shift, equivalence of its netlist with the patched RTL
# through the patched synthesis, the clock report and the route check in both
# modes. The eco stage reads the kit
# update's RC and rules, as the kit-update ECO's own checks do.
PRESETN_CHECK_VARS = SRAM_VIEW_LIBS='$(SRAM_VIEW_LIBS)' SRAM_VIEW_LEFS='$(SRAM_VIEW_LEFS)' \
                     PLACE_DEF=$(PLACE_DEF) STITCH_LOG=$(STITCH_LOG)

presetn-checks: presetn-eco $(PRESETN_DESIGN) $(PRESETN_SYNTH)
	@passed=0; failed=0; \
	run() { echo "==== $$1"; shift; if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; }; \
	run "presetn eco banned cells" python3 eco/check_banned.py --patterns eco/banned_patterns.txt \
	    --netlist $(PRESETN_BUILD)/eco/final/evp.v --def $(PRESETN_BUILD)/eco/final/evp.def; \
	for stage in $(PRESETN_STAGES); do \
	    def=$(PRESETN_BUILD)/$$stage/final/evp.def; \
	    run "presetn $$stage hold-share" $(MAKE) --no-print-directory hold-share HOLD_DEF=$$def; \
	    run "presetn $$stage scan-sim" $(MAKE) --no-print-directory scan-sim $(PRESETN_CHECK_VARS) \
	        CHECK_DEF=$$def NETCHECK=$(PRESETN_BUILD)/$$stage/netcheck; \
	    run "presetn $$stage equiv" $(MAKE) --no-print-directory equiv $(PRESETN_CHECK_VARS) CHECK_DEF=$$def \
	        NETCHECK=$(PRESETN_BUILD)/$$stage/netcheck SYNTH_NETLIST=$(PRESETN_SYNTH) EQUIV_DESIGN=$(PRESETN_DESIGN); \
	done; \
	run "presetn evp clock-report" $(MAKE) --no-print-directory clock-report \
	    CLOCK_ODB=$(PRESETN_BUILD)/evp/final/evp.odb CLOCK_DIR=$(PRESETN_BUILD)/evp/clock; \
	run "presetn eco clock-report" $(MAKE) --no-print-directory clock-report \
	    CLOCK_ODB=$(PRESETN_BUILD)/eco/final/evp.odb CLOCK_DIR=$(PRESETN_BUILD)/eco/clock \
	    CLOCK_SET_RC=$(ECO_KIT)/set_rc.tcl CLOCK_RCX_DIR=$(ECO_KIT); \
	run "presetn evp route-check" $(MAKE) --no-print-directory route-check \
	    CHECK_ODB=$(PRESETN_BUILD)/evp/final/evp.odb CHECK_DIR=$(PRESETN_BUILD)/evp/check \
	    CHECK_ROUTE_DRC=$(PRESETN_BUILD)/evp/final/drc.rpt; \
	run "presetn eco route-check" $(MAKE) --no-print-directory route-check \
	    CHECK_ODB=$(PRESETN_BUILD)/eco/final/evp.odb CHECK_DIR=$(PRESETN_BUILD)/eco/check \
	    CHECK_ROUTE_DRC=$(PRESETN_BUILD)/eco/final/drc.rpt; \
	run "presetn gates" $(MAKE) --no-print-directory presetn-gates \
	    PRESETN_GATE_NETLISTS="$(PRESETN_SYNTH) $(foreach stage,$(PRESETN_STAGES),$(PRESETN_BUILD)/$(stage)/final/evp.v)"; \
	echo "presetn checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---- CI ---------------------------------------------------------------------
# The fix on the frozen layout that CI builds, and the equivalence of its
# netlist with the patched RTL
presetn-ci: $(PRESETN_BUILD)/evp/final/evp.def $(PRESETN_DESIGN) $(PRESETN_SYNTH)
	@$(MAKE) --no-print-directory equiv CHECK_DEF=$< NETCHECK=$(PRESETN_BUILD)/evp/netcheck \
	    SYNTH_NETLIST=$(PRESETN_SYNTH) EQUIV_DESIGN=$(PRESETN_DESIGN)

.PHONY: $(PRESETN_TARGETS)
endif
