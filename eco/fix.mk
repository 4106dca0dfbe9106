# -----------------------------------------------------------------------------
# fix.mk
# The ABORT fix: patched RTL copy, its synthesis, and the two ECO stages on the
# routed compact layout of release 1.2 (spare field, then the metal-only fix)
# -----------------------------------------------------------------------------

# Included by the Makefile after the layout settings. The frozen RTL in rtl/
# is never changed: the fix is eco/abort_fix.patch, applied to a copy. The
# targets read the compact layout's settings (its period, kit update and
# build folder), so from another layout they call make again with it.
SPARES_CHECK_PARTS    := spares-field spares-banned spares-hold-share spares-equiv
FIX_CHECK_PARTS       := fix-field fix-banned fix-hold-share fix-floorplan fix-scan-sim fix-equiv
FIX_GRADE_CHECK_PARTS := spares-route-check fix-route-check fix-clock-report fix-current-density fix-paths
SPARES_TARGETS        := spares spares-route spares-checks $(SPARES_CHECK_PARTS) spares-route-check
FIX_TARGETS           := fix-rtl fix-synth fix fix-checks fix-grade-checks signoff-fix-grade signoff-spares \
                         $(FIX_CHECK_PARTS) $(filter-out spares-route-check,$(FIX_GRADE_CHECK_PARTS)) \
                         spares-map spares-checks-test

# Every part runs even when an earlier one fails.
define run_parts
@passed=0; failed=0; \
for part in $(1); do \
    echo "== $$part"; \
    if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "== $$part failed"; fi; \
done; \
echo "$(2): $$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# The low-power revision sows a field of its own into its routed layout, by
# the same stage. Every other target reaches the compact layout.
SPARES_LAYOUTS := compact lowpower
ifeq ($(filter $(LAYOUT),$(SPARES_LAYOUTS)),)
$(SPARES_TARGETS):
	@$(MAKE) --no-print-directory LAYOUT=compact $@

.PHONY: $(SPARES_TARGETS)
endif

ifneq ($(LAYOUT),compact)
$(FIX_TARGETS):
	@$(MAKE) --no-print-directory LAYOUT=compact $@

.PHONY: $(FIX_TARGETS)
endif

ifneq ($(filter $(LAYOUT),$(SPARES_LAYOUTS)),)

# ---- ECO routing ------------------------------------------------------------
# Both stages route their changed nets in a scratch session with the other
# wiring held (eco/eco_route.sh, eco/route_nets.tcl), splice the routes into
# the layout and clear the metal fill near them (eco/finish_stage.tcl).
SPARES_ROUTE_LAYERS ?= met1-met2
FIX_ROUTE_LAYERS    ?= met1-met2
ECO_ROUTE_ROUNDS    ?= 3
ECO_ROUTE_MARGIN    ?= 20

# Metal fill keeps 3 um from other shapes (space_to_non_fill of the
# platform's fill rules), so fill that near a new route is taken out.
ECO_FILL_CLEARANCE  ?= 3

ECO_ROUTE_ENV        = TECH_VIEW_LEF=$(TECH_VIEW_LEF) CELL_LEF=$(CELL_LEF) SRAM_VIEW_LEFS='$(SRAM_VIEW_LEFS)' \
                       LAYOUT_RUN='$(LAYOUT_RUN)' ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
                       ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) ECO_FILL_CLEARANCE=$(ECO_FILL_CLEARANCE)

# $(call eco_gds,STAGE_DIR)
define eco_gds
klayout -zz -rd tech=$(STREAM_TECH) -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_VIEW_LEFS))" \
    -rd gds="$(CELL_GDS)" -rd layout_def=$(1)/final/evp.def -rd top=evp -rd out=$(1)/final/evp.gds \
    -r flow/gds_merge.py > $(1)/final/gds_merge.log 2>&1
endef

ECO_STAGE_SCRIPTS := eco/prune_routes.py eco/eco_route.sh eco/route_nets.tcl eco/splice_routes.py eco/finish_stage.tcl \
                     eco/drc_blockages.py flow/route_layers.tcl flow/gds_merge.py

# ---- Spare field ------------------------------------------------------------
# Sown into release 1.2's routed compact layout, which make builds first.
SPARES_BUILD  ?= $(if $(filter lowpower,$(LAYOUT)),$(BUILD)/spares,build/spares)
SPARES_DEF    := $(SPARES_BUILD)/final/evp.def

# About 1% of the cell area in groups of about 40 um2. They are shared out
# by cell count over tiles of SPARES_TILE um, after one group at each lane's
# compare_valid and one at any unit whose middle cell lies further than
# SPARES_REACH um from every group, which leaves margin under the 100 um
# that the field must keep to each unit.
SPARES_GROUPS ?= 100
SPARES_REACH  ?= 80
SPARES_TILE   ?= 200

# A field whose tie nets keep DRC markers after the routing rounds is sown
# again with no spare near the markers.
SPARES_ATTEMPTS ?= 3

$(SPARES_DEF): $(FINAL_DEF) eco/spares.tcl flow/tie_padding.tcl $(ECO_STAGE_SCRIPTS) $(TECH_VIEW_LEF) $(SRAM_VIEW_LEFS) \
              $(STREAM_TECH)
	@mkdir -p $(SPARES_BUILD)
	@rm -f $(SPARES_BUILD)/avoid.txt && touch $(SPARES_BUILD)/avoid.txt
	@for attempt in $$(seq $(SPARES_ATTEMPTS)); do \
	    echo "spares: attempt $$attempt"; \
	    SPARES_START_ODB=$(FINAL_ODB) SPARES_OUT=$(SPARES_BUILD) SPARES_GROUPS=$(SPARES_GROUPS) \
	    SPARES_REACH=$(SPARES_REACH) SPARES_TILE=$(SPARES_TILE) SPARES_AVOID=$(SPARES_BUILD)/avoid.txt \
	    $(if $(SPARES_SEED_SHARE),SPARES_SEED_SHARE=$(SPARES_SEED_SHARE)) \
	        $(call run_layout_script,eco/spares.tcl,$(SPARES_BUILD)/spares.log) || exit 1; \
	    grep -h -E '^\[(INFO|WARNING) (UKN|EVP)-' $(SPARES_BUILD)/spares.log; \
	    if $(MAKE) --no-print-directory spares-route; then break; fi; \
	    [ $$attempt -lt $(SPARES_ATTEMPTS) ] || exit 1; \
	    python3 eco/drc_blockages.py --drc $(SPARES_BUILD)/final/drc.rpt --nets $(SPARES_BUILD)/route_nets.txt \
	        --blockages /dev/null --areas $(SPARES_BUILD)/avoid.txt; \
	done
	$(if $(SPARES_ANTENNA_LAYERS),$(ECO_ROUTE_ENV) bash eco/antenna_reroute.sh $(SPARES_BUILD) $(SPARES_ANTENNA_LAYERS))
	$(call eco_gds,$(SPARES_BUILD))

spares-route:
	$(ECO_ROUTE_ENV) bash eco/eco_route.sh $(SPARES_BUILD) $(SPARES_BUILD)/sown.def $(SPARES_BUILD)/route_nets.txt \
	    $(SPARES_ROUTE_LAYERS)

spares: $(SPARES_DEF)

$(SPARES_DEF) spares-route: private THREADS := 4

# ---- Checks of the sown base ------------------------------------------------
# The field itself against the layout that it was sown into, its banned
# cells and hold share, and its netlist against the RTL of that layout.

spares-field: $(SPARES_DEF)
	python3 eco/check_spares.py --def $(SPARES_DEF) --stage spares --reference $(FINAL_DEF) \
	    --lef $(CELL_LEF) $(SRAM_VIEW_LEFS)

spares-banned: $(SPARES_DEF)
	python3 eco/check_banned.py --patterns eco/banned_patterns.txt --netlist $(SPARES_BUILD)/final/evp.v \
	    --def $(SPARES_DEF)

spares-hold-share: $(SPARES_DEF)
	@$(MAKE) --no-print-directory hold-share HOLD_DEF=$(SPARES_DEF)

spares-equiv: $(SPARES_DEF)
	@$(MAKE) --no-print-directory equiv CHECK_DEF=$(SPARES_DEF) NETCHECK=$(SPARES_BUILD)/netcheck

spares-route-check: $(SPARES_DEF)
	@$(MAKE) --no-print-directory route-check CHECK_ODB=$(SPARES_BUILD)/final/evp.odb \
	    CHECK_DIR=$(SPARES_BUILD)/check_$(GRADE) CHECK_ROUTE_DRC=$(SPARES_BUILD)/final/drc.rpt

spares-checks:
	$(call run_parts,$(SPARES_CHECK_PARTS),spares checks)

.PHONY: $(SPARES_TARGETS)
endif

ifeq ($(LAYOUT),compact)

FIX_BUILD     ?= build/fix
FIX_RTL_DIR   := $(FIX_BUILD)/rtl
FIX_DESIGN    := $(FIX_BUILD)/design.json
FIX_PATCH     := eco/abort_fix.patch
FIX_RTL_FILES := $(patsubst rtl/%,$(FIX_RTL_DIR)/%,$(RTL_FILES))

# ---- Patched RTL ------------------------------------------------------------
# The copy, and a design file that names it in place of rtl/, for sign-off
# and the project's checks. Both are written again whenever rtl/, the patch
# or design.json changes.
$(FIX_DESIGN): $(RTL_FILES) $(FIX_PATCH) design.json
	@rm -rf $(FIX_RTL_DIR) && mkdir -p $(FIX_RTL_DIR)
	cp $(RTL_FILES) $(FIX_RTL_DIR)/
	patch --no-backup-if-mismatch -p1 -d $(FIX_BUILD) < $(FIX_PATCH)
	python3 -c 'import json,sys; d=json.load(open("design.json")); \
	    d["files"]=[f.replace("rtl/","$(FIX_RTL_DIR)/",1) for f in d["files"]]; \
	    json.dump(d,open(sys.argv[1],"w"),indent=2)' $@
	@! grep -q 'compare_valid <= ev_valid;' $(FIX_RTL_DIR)/evp_bin.sv
	@grep -q 'compare_valid <= ev_valid && run;' $(FIX_RTL_DIR)/evp_bin.sv

fix-rtl: $(FIX_DESIGN)

# ---- Patched synthesis ------------------------------------------------------
# With the settings of the compact layout: the kit update's banned cells left
# out, and the same constraints.
FIX_SYNTH     := $(FIX_BUILD)/synth/evp.v

$(FIX_SYNTH): $(FIX_DESIGN) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(SRAM_VIEW_LIBS) $(LAYOUT_FILES) \
              eco/banned_patterns.txt
	@mkdir -p $(dir $@)
	$(call run_synthesis,$@,$(FLOW_SDC),$(FIX_RTL_FILES))

fix-synth: $(FIX_SYNTH)

# ---- Metal-only fix ---------------------------------------------------------
FIX_STAGE := $(FIX_BUILD)/eco
FIX_DEF   := $(FIX_STAGE)/final/evp.def

$(FIX_DEF): $(SPARES_DEF) eco/fix.tcl $(ECO_STAGE_SCRIPTS) $(STREAM_TECH)
	@mkdir -p $(FIX_STAGE)
	FIX_BASE_ODB=$(SPARES_BUILD)/final/evp.odb FIX_OUT=$(FIX_STAGE) \
	    $(call run_layout_script,eco/fix.tcl,$(FIX_STAGE)/fix.log)
	@grep -h -E '^\[(INFO|WARNING) (UKN|EVP)-' $(FIX_STAGE)/fix.log
	python3 eco/prune_routes.py --def $(FIX_STAGE)/connected.def --changes $(FIX_STAGE)/pin_changes.txt \
	    --out $(FIX_STAGE)/pruned.def --joins $(FIX_STAGE)/joins.txt > $(FIX_STAGE)/prune.log
	@tail -n 1 $(FIX_STAGE)/prune.log
	$(ECO_ROUTE_ENV) bash eco/eco_route.sh $(FIX_STAGE) $(FIX_STAGE)/pruned.def $(FIX_STAGE)/route_nets.txt \
	    $(FIX_ROUTE_LAYERS) $(FIX_STAGE)/joins.txt
	$(call eco_gds,$(FIX_STAGE))

fix: $(FIX_DEF)

$(FIX_DEF): private THREADS := 4

# ---- Checks of the fixed layout ---------------------------------------------
# Those that do not depend on the grade, then those of one grade (GRADE).
FIX_ODB               := $(FIX_STAGE)/final/evp.odb
FIX_SIGNOFF_OUT        = build/signoff_$(GRADE)_fix

fix-field: $(FIX_DEF)
	python3 eco/check_spares.py --def $(FIX_DEF) --stage fix --reference $(FINAL_DEF) --base $(SPARES_DEF) \
	    --lef $(CELL_LEF) $(SRAM_VIEW_LEFS)

fix-banned: $(FIX_DEF)
	python3 eco/check_banned.py --patterns eco/banned_patterns.txt --netlist $(FIX_STAGE)/final/evp.v \
	    --def $(FIX_DEF)

fix-hold-share: $(FIX_DEF)
	@$(MAKE) --no-print-directory hold-share HOLD_DEF=$(FIX_DEF)

# The fix moves no cell (frozen base_layers), so the placement that the
# floorplan check reads is the compact layout's own.
fix-floorplan: $(FIX_DEF)
	@$(MAKE) --no-print-directory check-floorplan

fix-scan-sim: $(FIX_DEF)
	@$(MAKE) --no-print-directory scan-sim CHECK_DEF=$(FIX_DEF) NETCHECK=$(FIX_BUILD)/netcheck

fix-equiv: $(FIX_DEF) $(FIX_SYNTH)
	@$(MAKE) --no-print-directory equiv CHECK_DEF=$(FIX_DEF) NETCHECK=$(FIX_BUILD)/netcheck \
	    SYNTH_NETLIST=$(FIX_SYNTH) EQUIV_DESIGN=$(FIX_DESIGN)

fix-route-check: $(FIX_DEF)
	@$(MAKE) --no-print-directory route-check CHECK_ODB=$(FIX_ODB) CHECK_DIR=$(FIX_BUILD)/check_$(GRADE) \
	    CHECK_ROUTE_DRC=$(FIX_STAGE)/final/drc.rpt

fix-clock-report: $(FIX_DEF)
	@$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(FIX_ODB) CLOCK_DIR=$(FIX_BUILD)/clock_$(GRADE)

fix-current-density: $(FIX_DEF)
	@$(MAKE) --no-print-directory current-density IR_DIR=$(FIX_SIGNOFF_OUT)/ir DENSITY_DEF=$(FIX_DEF)

# Setup and hold through each input of the new gates at the slow and fast
# corners, on the grade's sign-off parasitics
fix-paths: $(FIX_DEF)
	@status=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    case $$corner in ss*) lib=$(SLOW_LIB);; *) lib=$(FAST_LIB);; esac; \
	    report=$(FIX_BUILD)/paths_$(GRADE)_$$corner.rpt; \
	    $(GRADE_ENV) CORNER_LIB=$$lib LAYOUT_ODB=$(FIX_ODB) PATHS_SPEF=$(FIX_SIGNOFF_OUT)/parasitics/$$corner.spef \
	    FIX_REPORT=$(FIX_STAGE)/fix.rpt PATHS_REPORT=$$report \
	        $(call run_layout_script,eco/fix_paths.tcl,$(FIX_BUILD)/paths_$(GRADE)_$$corner.log) || status=1; \
	    echo "$$corner:"; cat $$report 2>/dev/null || status=1; \
	done; exit $$status

# The spare-aware checks on a test field and on doctored copies of it, each
# of which must fail (tests/spares)
spares-checks-test: $(FINAL_DEF)
	bash tests/spares/run.sh

# The spare field over the placed cells, the groups that the fix uses in red
spares-map: $(FIX_DEF)
	@mkdir -p $(FIX_BUILD)/pictures
	python3 flow/spares_map.py --def $(FIX_DEF) --lef $(CELL_LEF) $(SRAM_VIEW_LEFS) \
	    --out $(FIX_BUILD)/pictures/evp_compact_spares.png --scale 2.5


fix-checks:
	$(call run_parts,$(FIX_CHECK_PARTS),fix checks)

fix-grade-checks:
	$(call run_parts,$(FIX_GRADE_CHECK_PARTS),fix checks at $(GRADE))

# ---- Sign-off ---------------------------------------------------------------
# The fixed layout at one grade, and the logic group of the sown base.
FIX_SIGNOFF_CONFIG = signoff/$(GRADE_CONFIG_$(GRADE))_fix.toml

signoff-fix-grade: $(FIX_DEF) $(FIX_SYNTH)
	@signoff run $(FIX_SIGNOFF_CONFIG) -j $(THREADS) --out $(FIX_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	    > $(FIX_SIGNOFF_OUT).log 2>&1; status=$$?; tail -n 3 $(FIX_SIGNOFF_OUT).log; exit $$status

SPARES_SIGNOFF_OUT := build/signoff_spares

signoff-spares: $(SPARES_DEF)
	@signoff run signoff/evp_compact_spares.toml --only logic -j $(THREADS) --out $(SPARES_SIGNOFF_OUT) \
	    $(SIGNOFF_ARGS) > $(SPARES_SIGNOFF_OUT).log 2>&1; status=$$?; tail -n 3 $(SPARES_SIGNOFF_OUT).log; \
	[ $$status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' $(SPARES_SIGNOFF_OUT).log \
	    && ! grep -q '^FAIL' $(SPARES_SIGNOFF_OUT).log


.PHONY: $(FIX_TARGETS)
endif
