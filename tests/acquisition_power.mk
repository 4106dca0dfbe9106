# -----------------------------------------------------------------------------
# acquisition_power.mk
# Power over the tagged frames of the workload
# -----------------------------------------------------------------------------

# Included by the Makefile. The targets read the lowpower layout's settings,
# so from another layout they call make again with it. Each grade of
# ACQUISITION_GRADES runs in a make of its own, because the sign-off folder,
# configuration and period follow GRADE. The calls name the top makefile,
# which is the Makefile unless make was given another one.
ACQUISITION_GRADES ?= $(if $(filter command line,$(origin GRADE)),$(GRADE),compact fast)
ACQUISITION_MAKE    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: acquisition-power acquisition-power-grade

ifneq ($(LAYOUT),lowpower)
acquisition-power acquisition-power-grade:
	@$(ACQUISITION_MAKE) LAYOUT=lowpower $@
else

# ---- Inputs -----------------------------------------------------------------
# The routed revision with its spare field and the typical extraction of the
# grade's sign-off run, whose report.json gives the workload power that the
# whole run is checked against.
ACQUISITION_NETLIST ?= $(SPARES_BUILD)/final/evp.v
ACQUISITION_SIGNOFF ?= $(SIGNOFF_OUT)
ACQUISITION_SPEF    ?= $(ACQUISITION_SIGNOFF)/parasitics/tt_025C_1v80.spef
ACQUISITION_REPORT  ?= $(ACQUISITION_SIGNOFF)/report.json
ACQUISITION_PERIOD  ?= $(GRADE_PERIOD)
ACQUISITION_CONFIG  ?= $(SIGNOFF_CONFIG)
ACQUISITION_DESIGN  ?= $(DESIGN_FILE)
ACQUISITION_OUT     ?= build/acq_power/$(GRADE)

# ---- Targets ----------------------------------------------------------------
# Inputs are not prerequisites, so that a missing layout fails the target
# rather than starting the flow.
acquisition-power:
	@status=0; \
	for grade in $(ACQUISITION_GRADES); do \
	    $(ACQUISITION_MAKE) GRADE=$$grade acquisition-power-grade || status=1; \
	done; \
	exit $$status

acquisition-power-grade: THREADS := 4
acquisition-power-grade:
	@python3 flow/acquisition_power.py --netlist $(ACQUISITION_NETLIST) --spef $(ACQUISITION_SPEF) \
	    --period $(ACQUISITION_PERIOD) --config $(ACQUISITION_CONFIG) --design $(ACQUISITION_DESIGN) \
	    --libs $(TYP_LIB) $(SRAM_LIBS) --signoff-report $(ACQUISITION_REPORT) \
	    --simulate 'bash tools/activity_sim.sh' --layout-run '$(LAYOUT_RUN)' --out $(ACQUISITION_OUT)

endif
