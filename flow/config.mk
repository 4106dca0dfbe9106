# -----------------------------------------------------------------------------
# config.mk
# Flow settings of the evp block
# -----------------------------------------------------------------------------
EVP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EVP_KIT  := $(PDK_ROOT)/sky130A/libs.ref

# ---- Layout -----------------------------------------------------------------
# The layout (release or compact) and its build folder come from the
# Makefile. Its own settings stand in flow/layouts/ and are read last, so
# that they take the place of the stage settings below.
EVP_LAYOUT ?= release
EVP_BUILD  ?= $(EVP_ROOT)/build/evp

# ---- Design -----------------------------------------------------------------
export DESIGN_NAME         = evp
export DESIGN_NICKNAME     = evp
export PLATFORM            = sky130hd
export NUM_CORES           = 8
export SYNTH_NETLIST_FILES = $(EVP_BUILD)/synth/evp.v
export SDC_FILE            = $(EVP_ROOT)/constraints/evp_flow.sdc

# ---- Libraries --------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one. The memory
# views are the flow's copies, the Liberty without the 0.04 ns pin limit and
# the LEF with a gate area on each input pin.
export ADDITIONAL_LEFS = $(EVP_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(EVP_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(EVP_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
                         $(EVP_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(EVP_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(EVP_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ---- Technology -------------------------------------------------------------
# The flow's copy of the technology LEF adds the kit's minimum hole area on
# met3 and met4 (make kit-views). The platform sets TECH_LEF after this file
# is read, so the setting must be an override.
override export TECH_LEF = $(EVP_BUILD)/views/sky130_fd_sc_hd.tlef

# ---- Routing layers ---------------------------------------------------------
# Signals stay on met1 to met4, and met5 carries only the supply straps. Every
# stage reads these, the floorplan for the pins and placement for its wires.
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# ---- Stages -----------------------------------------------------------------
# The settings of each stage stand in a file of their own, so that a change
# reruns that stage and those after it only.
include $(EVP_ROOT)/flow/floorplan.mk
include $(EVP_ROOT)/flow/place.mk
include $(EVP_ROOT)/flow/cts.mk
include $(EVP_ROOT)/flow/route.mk
include $(EVP_ROOT)/flow/layouts/$(EVP_LAYOUT).mk

# ---- Kit update -------------------------------------------------------------
# Every stage of a layout built under the kit update reads its wire RC, and
# the flow's own extraction its rules.
ifeq ($(KIT_UPDATE),1)
export LAYER_PARASITICS_FILE = $(EVP_BUILD)/kit/set_rc.tcl
export RCX_RULES             = $(EVP_BUILD)/kit/rcx_nom.rules
endif
