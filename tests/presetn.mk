# -----------------------------------------------------------------------------
# presetn.mk
# presetn synchronizer fix on RTL and netlists
# -----------------------------------------------------------------------------

# Both mended design files are made by the make of their own layouts, so
# presetn-test calls it first from any layout. presetn-gates starts no
# synthesis and fails on a netlist that is not there.
PRESETN_TEST_WORK     := build/presetn_test
PRESETN_GATE_NETLISTS ?= build/presetn/synth/evp.v build/lowpower/synth/evp.v

.PHONY: presetn-test presetn-gates

# ---- Fix-only RTL -----------------------------------------------------------
# The released RTL with eco/presetn_fix.patch alone, which mends the
# synchronizer fill but not a request held by a stopped core. Its design file
# names the copy, as for a layout's DESIGN_PATCHES.
PRESETN_FIX_ONLY_DIR    := $(PRESETN_TEST_WORK)/before
PRESETN_FIX_ONLY_DESIGN := $(PRESETN_FIX_ONLY_DIR)/design.json
PRESETN_RELEASED_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

$(PRESETN_FIX_ONLY_DESIGN): $(PRESETN_RELEASED_FILES) eco/presetn_fix.patch design.json
	@test -n "$(PRESETN_RELEASED_FILES)" || { echo "design.json names no RTL file"; exit 1; }
	@rm -rf $(PRESETN_FIX_ONLY_DIR) && mkdir -p $(PRESETN_FIX_ONLY_DIR)/rtl
	@cp $(PRESETN_RELEASED_FILES) $(PRESETN_FIX_ONLY_DIR)/rtl/
	@patch --no-backup-if-mismatch --fuzz=0 -s -p1 -d $(PRESETN_FIX_ONLY_DIR) < eco/presetn_fix.patch
	@python3 -c 'import json,sys; d=json.load(open("design.json")); \
	    d["files"]=[f.replace("rtl/","$(PRESETN_FIX_ONLY_DIR)/rtl/",1) for f in d["files"]]; \
	    json.dump(d,open(sys.argv[1],"w"),indent=2)' $@

# ---- Request-only RTL -------------------------------------------------------
# The released RTL with eco/presetn_fix.patch and eco/presetn_request.patch,
# without eco/presetn_clear.patch. presetn leaves a request that has reached
# only the first flop of the core's synchronizer in place.
PRESETN_REQUEST_ONLY_DIR    := $(PRESETN_TEST_WORK)/request_only
PRESETN_REQUEST_ONLY_DESIGN := $(PRESETN_REQUEST_ONLY_DIR)/design.json

$(PRESETN_REQUEST_ONLY_DESIGN): $(PRESETN_RELEASED_FILES) eco/presetn_fix.patch eco/presetn_request.patch design.json
	@test -n "$(PRESETN_RELEASED_FILES)" || { echo "design.json names no RTL file"; exit 1; }
	@rm -rf $(PRESETN_REQUEST_ONLY_DIR) && mkdir -p $(PRESETN_REQUEST_ONLY_DIR)/rtl
	@cp $(PRESETN_RELEASED_FILES) $(PRESETN_REQUEST_ONLY_DIR)/rtl/
	@patch --no-backup-if-mismatch --fuzz=0 -s -p1 -d $(PRESETN_REQUEST_ONLY_DIR) < eco/presetn_fix.patch
	@patch --no-backup-if-mismatch --fuzz=0 -s -p1 -d $(PRESETN_REQUEST_ONLY_DIR) < eco/presetn_request.patch
	@python3 -c 'import json,sys; d=json.load(open("design.json")); \
	    d["files"]=[f.replace("rtl/","$(PRESETN_REQUEST_ONLY_DIR)/rtl/",1) for f in d["files"]]; \
	    json.dump(d,open(sys.argv[1],"w"),indent=2)' $@

# ---- RTL --------------------------------------------------------------------
# Passes when the bench passes on the frozen die's mended RTL and on the
# low-power revision, fails on the released RTL in the clock-stopped,
# both-resets, table-stopped and request-stopped cases, fails on the fix-only
# RTL in table-stopped and request-stopped alone, and fails on the
# request-only RTL in request-stopped alone.
presetn-test: $(PRESETN_FIX_ONLY_DESIGN) $(PRESETN_REQUEST_ONLY_DESIGN)
	@$(MAKE) --no-print-directory LAYOUT=presetn design-rtl
	@$(MAKE) --no-print-directory LAYOUT=lowpower design-rtl
	@bash tests/presetn/run.sh test $(PRESETN_TEST_WORK)/rtl build/presetn/design.json build/lowpower/design.json \
	    -- design.json $(PRESETN_FIX_ONLY_DESIGN) $(PRESETN_REQUEST_ONLY_DESIGN)

# ---- Netlists ---------------------------------------------------------------
# Passes when the bench passes on every netlist in PRESETN_GATE_NETLISTS.
presetn-gates:
	@bash tests/presetn/run.sh gates $(PRESETN_TEST_WORK)/gates $(PRESETN_GATE_NETLISTS)
