# -----------------------------------------------------------------------------
# kit.mk
# Late kit update: cell lists, router RC and extraction rules
# -----------------------------------------------------------------------------

# ---- Update -----------------------------------------------------------------
# The project's don't-use patterns are kept in a stamp, so that a change of
# DONT_USE reruns the update as a change of the script does.
KIT_OUT      ?= build/eco/kit
KIT_RECORD   := $(KIT_OUT)/kit_update.json
KIT_RULES    := $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_SOURCES  := eco/kit_update.py eco/banned_patterns.txt $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl \
                $(TECH_LEF) $(foreach corner,min nom max,$(KIT_RULES)/rules.openrcx.sky130A.$(corner).calibre)

$(KIT_OUT)/dont_use.args: always
	@mkdir -p $(KIT_OUT)
	@echo '$(DONT_USE)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(KIT_RECORD): $(KIT_SOURCES) $(KIT_OUT)/dont_use.args
	@rm -f $@
	@status=0; \
	python3 eco/kit_update.py --out $(KIT_OUT) --patterns eco/banned_patterns.txt \
	    --extra-dont-use '$(DONT_USE)' > $(KIT_OUT)/kit_update.log 2>&1 || status=1; \
	cat $(KIT_OUT)/kit_update.log; exit $$status

kit-update: $(KIT_RECORD)

# ---- Test -------------------------------------------------------------------
# Whole-design extraction of a routed database with the kit's rules and with
# the updated ones at each corner. KIT_TEST_RULES can point at another folder
# of rcx_CORNER.rules, such as plain copies of the kit's, which must fail.
KIT_TEST_ODB   ?= $(FINAL_ODB)
KIT_TEST_RULES ?= $(KIT_OUT)
KIT_TEST_DIR   ?= $(KIT_OUT)/test
KIT_TOLERANCE  ?= 1.5

kit-test: THREADS := 4
kit-test: $(KIT_RECORD)
	@test -s "$(KIT_TEST_ODB)" || { echo "FAIL no routed database at '$(KIT_TEST_ODB)'"; exit 1; }
	@mkdir -p $(KIT_TEST_DIR)
	@status=0; \
	LAYOUT_ODB=$(KIT_TEST_ODB) PDK_RULES_DIR=$(KIT_RULES) RULES_DIR=$(KIT_TEST_RULES) \
	KIT_RECORD=$(KIT_RECORD) TEST_DIR=$(KIT_TEST_DIR) TOLERANCE=$(KIT_TOLERANCE) \
	    $(call run_layout_script,eco/test_kit_rules.tcl,$(KIT_TEST_DIR)/test_kit_rules.log) || status=1; \
	grep -E '^(net|extract|PASS|FAIL|kit rules test)' $(KIT_TEST_DIR)/test_kit_rules.log; \
	grep -q '^kit rules test: pass' $(KIT_TEST_DIR)/test_kit_rules.log \
	    || { echo "kit rules test: no pass, see $(KIT_TEST_DIR)/test_kit_rules.log"; status=1; }; \
	exit $$status

.PHONY: kit-update kit-test
