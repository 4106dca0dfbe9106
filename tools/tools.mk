# -----------------------------------------------------------------------------
# tools.mk
# Synthesis, layout and simulation tools of the project
# -----------------------------------------------------------------------------

# ---- Programs ---------------------------------------------------------------
SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE   := /usr/local/bin/laypnr
SIM_EXE   := /usr/local/bin/poppy
EQUIV_EXE := /usr/local/bin/eqcheck

# ---- Synthesis --------------------------------------------------------------
# $(call run_synthesis,NETLIST,SDC,FILES[,BY_MODULE])
# The run record makes the exit code fail on any dropped SDC command. The
# count run by module goes without it, because its hierarchical names do not
# match the crossing exceptions, which name the flat registers.
define run_synthesis
SYNTH_BY_MODULE='$(4)' \
SYNTH_SLOW_LIB='$(SLOW_LIB)' \
SYNTH_MACRO_LIBS='$(SRAM_VIEW_LIBS)' \
SYNTH_TECH_LEF='$(TECH_LEF)' \
SYNTH_CELL_LEF='$(CELL_LEF)' \
SYNTH_MACRO_LEFS='$(SRAM_LEFS)' \
SYNTH_DONT_USE='$(DONT_USE)' \
$(SYNTH_EXE) $(if $(4),,--run-record $(dir $(1))run_record.json) \
    tools/synth.tcl $(1) $(2) $(THREADS) $(3) > $(dir $(1))synth.log 2>&1
endef

# ---- Layout -----------------------------------------------------------------
# The stock flow runs every step in the place-and-route tool. Its tree builder
# trades skew for slack unless a limit is given. The layout's CTS_MAX_SKEW,
# 4% of the core_clk period, keeps every register within 2% of the mean.
CTS_TOOL_ARGS  := -max_skew $(CTS_MAX_SKEW)
FLOW_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)'

# $(call run_layout_script,SCRIPT,LOG)
define run_layout_script
$(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1
endef

# The same command for a script that runs layout scripts itself
LAYOUT_RUN = $(PNR_EXE) -no_init -threads $(THREADS) -exit
