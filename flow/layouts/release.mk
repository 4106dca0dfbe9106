# -----------------------------------------------------------------------------
# release.mk
# Layout settings of the released outline
# -----------------------------------------------------------------------------

# ---- Outline ----------------------------------------------------------------
# The outline fixed at RTL freeze: a 2:1 die of 3,536 x 1,768 um with a
# 10 um core margin (doc/specification.rst, section 8.1).
export DIE_AREA  = 0 0 3536 1768
export CORE_AREA = 10 10 3526 1758

# ---- Clocks -----------------------------------------------------------------
# One grade at 102.4 MHz. The flow, its reports, the views and sign-off take
# the core_clk period and the crossing bound from here.
export EVP_CORE_PERIOD    = 9.765625
export EVP_CROSSING_BOUND = $(EVP_CORE_PERIOD)
FLOW_GRADE                = release
GRADES                    = release
GRADE_PERIOD_release      = 9.765625
GRADE_CONFIG_release      = evp

# Bound of the tree builder's skew (4% of the period, rounded down)
CTS_MAX_SKEW = 0.39

# ---- Macros -----------------------------------------------------------------
# Bottom edges of bank row A, bank row B and the table row, and the left
# edges of the four bank columns. Each top edge lies 0.8 um above a multiple
# of 6.9 um. The port 0 gaps are held to 80 um so that the centre gap widens
# to 503.6 um, because the window and common mode placed outside it
# overflowed the logic band with their buses. Each table stands at the
# centre of its column.
export MACRO_ROW_Y        = 101.76 619.26 1273.10
export MACRO_COLUMN_X     = 70.00 833.10 2019.80 2782.90
export MACRO_COLUMN_ORIENT = MY R0 MY R0
export MACRO_TABLE_ALIGN  = centre centre centre centre

# ---- Regions ----------------------------------------------------------------
# Each correction region spans its table's width, and the centre logic is
# left to the placer.
export CORRECTION_REGION_SPREAD = 0
export CENTRE_REGION            = 0
export CENTRE_GAP_CHANNEL       = 0
export CENTRE_CORNER_DENSITY    = 100
export CENTRE_CORNER_SIZE       = 0 0

# ---- Utilization ------------------------------------------------------------
# Target and band of the floorplan check (percent of the core)
export UTILIZATION_TARGET = 58
export UTILIZATION_BAND   = 55 61

# ---- Kit --------------------------------------------------------------------
# The released layout is built with the kit as it stood at RTL freeze. Its
# macro clock pins may take the clock delay cells.
export KIT_UPDATE             = 0
export SRAM_CLOCK_DELAY_CELLS = clkbuf_1 clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1
