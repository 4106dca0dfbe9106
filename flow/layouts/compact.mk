# -----------------------------------------------------------------------------
# compact.mk
# Layout settings of the compact derivative
# -----------------------------------------------------------------------------

# ---- Outline ----------------------------------------------------------------
# A 2:1 die of 3,250 x 1,625 um with a 10 um core margin, at about 67% of
# the core (doc/specification.rst, section 13).
export DIE_AREA  = 0 0 3250 1625
export CORE_AREA = 10 10 3240 1615

# ---- Clocks -----------------------------------------------------------------
# One layout sold at two grades: 102.4 MHz (signoff/evp_compact.toml) and
# 115.2 MHz (signoff/evp_fast.toml). The flow closes it at the faster one,
# and the clock report and views run once for each grade.
export EVP_CORE_PERIOD    = $(GRADE_PERIOD_fast)
export EVP_CROSSING_BOUND = $(EVP_CORE_PERIOD)
FLOW_GRADE                = fast
GRADES                    = compact fast
GRADE_PERIOD_compact      = 9.765625
GRADE_PERIOD_fast         = 8.680556
GRADE_CONFIG_compact      = evp_compact
GRADE_CONFIG_fast         = evp_fast

# Bound of the tree builder's skew (4% of the faster period, rounded down)
CTS_MAX_SKEW = 0.347

# ---- Macros -----------------------------------------------------------------
# Bands from the bottom: a 78 um channel, bank row A, an 87 um channel C1,
# bank row B, a 148 um logic band, the table row and a 62 um top channel.
# Each macro row's top edge lies 0.8 um above a multiple of 6.9 um.
# Across the width: 40 um sides, 70 um port 0 gaps and a 278 um centre gap.
# The tables stand at the outer edges of their columns, which opens 684.6 um
# of the table row at its centre.
export MACRO_ROW_Y         = 87.96 591.66 1155.80
export MACRO_COLUMN_X      = 50.00 803.10 1764.20 2517.30
export MACRO_COLUMN_ORIENT = MY R0 MY R0
export MACRO_TABLE_ALIGN   = left left right right

# ---- Regions ----------------------------------------------------------------
# Each correction region widens sideways into the logic band, to the middle
# of the gap to the next table and to the core's edge, but not under the
# opening. Common mode, window and binning share the centre region: the
# opening over the logic band, and the centre gap down to bank row B's foot.
export CORRECTION_REGION_SPREAD = 1
export CENTRE_REGION            = 1
export CENTRE_GAP_ROWS          = 1
export CENTRE_GAP_CHANNEL       = 1
export CENTRE_CORNER_DENSITY    = 35
export CENTRE_CORNER_SIZE       = 240 400

# The gap also takes the channel below bank row B. Where the gap meets the
# opening, the wiring of the register file and the window turns out of the
# gap into the band, and global route after the tree overflowed there by
# 1,128 tracks at 115.2 MHz. Partial blockages hold the cells at both inner
# corners to 35% over 240 x 400 um, which brought it to 771 tracks
# (runs/r25_fast_grade.rst).

# Registers of the centre region, as regular expressions of their names. The
# register file joins common mode, window and binning, because its
# thresholds and bin edges (about 400 nets) go there, and from the APB pins
# they filled the foot of the centre gap. So does the pixel input's position
# and format logic, which addresses every table and tags every group, while
# its sample registers stay at their pins.
export CENTRE_UNITS = u_common_mode\.|u_window\.|g_bin\\?\[[0-9]+\\?\]\.|u_regs\.|u_pixel_in\.(?!px_data|in_data)

# ---- Utilization ------------------------------------------------------------
export UTILIZATION_TARGET = 67
export UTILIZATION_BAND   = 64 70

# ---- Kit --------------------------------------------------------------------
# The late kit update is in force from the first step. Synthesis and every
# repair leave out the banned cells, and every stage reads the kit's wire RC
# (make kit-update, KIT_OUT of this layout).
export KIT_UPDATE             = 1
export SRAM_CLOCK_DELAY_CELLS = clkbuf_1 clkbuf_2

# Banned cells of the kit update, one glob a line
KIT_BANNED := $(shell sed -e 's/\#.*//' $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../eco/banned_patterns.txt))
export DONT_USE_CELLS += $(KIT_BANNED)

# ---- Pins -------------------------------------------------------------------
# Edges and order of the released layout's pins, at positions scaled to the
# narrower edges.
export PIN_ORDER_FILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pin_order.txt

# ---- Clock tree -------------------------------------------------------------
# The placement regions are freed ahead of the tree (flow/free_regions.tcl).
export PRE_CTS_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)/free_regions.tcl

# Every clock net keeps double spacing. Extracted with the kit's rules, the
# tree's branches through the dense centre came 0.3 ns after the rest, where
# the estimates had them balanced. With the rule, the skew at ss_100C_1v60
# fell from 0.587 to 0.518 ns and the overflow after the tree from 1,943 to
# 996 tracks.
export CTS_ARGS += -apply_ndr full

# The routed layout is balanced once more on its extraction, where the
# estimates left the left half early (flow/clock_balance.tcl), in rounds
# that each start from the last extraction. Tolerance in ns, as that of the
# global-route hook.
export POST_DETAIL_ROUTE_TCL  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)/clock_balance.tcl
export ROUTED_CLOCK_TOLERANCE  = 0.08
export ROUTED_CLOCK_ROUNDS     = 3

# A pin moves only to a tree net with fewer loads than this, so that no
# leaf net takes a slew above the clock report's 0.150 ns.
export ROUTED_CLOCK_LOADS      = 20

# ---- Repair -----------------------------------------------------------------
# The timing repair after placement reads the banned cells as well
# (flow/repair_setup.tcl).
export PRE_REPAIR_TIMING_POST_PLACE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)/repair_setup.tcl
