# -----------------------------------------------------------------------------
# evp_fast_lp.toml
# Low-power revision of the compact die at 115.2 MHz
# -----------------------------------------------------------------------------
include = "signoff/evp_fast_lp.limits.toml"
design  = "build/lowpower/design.json"

# The design is the revision's copy of the RTL (make LAYOUT=lowpower
# design-rtl), files.synth its synthesis, and the layout the routed
# revision with its spare field. Another copy can be judged with
# -D layout=DIR, -D synth=FILE, -D kit=DIR and -D part=DIR.
[vars]
layout = "build/lowpower/spares/final"
synth  = "build/lowpower/synth/evp.v"
kit    = "build/lowpower/kit"
part   = "build/fix/eco/final"

[files]
synth = "$synth"
def   = "$layout/evp.def"
gds   = "$layout/evp.gds"

# ---- Extraction -------------------------------------------------------------
# The kit update is in force, so every corner is extracted with its scaled
# rules.
[[corner]]
name = "ss_100C_1v60"
rcx  = "$kit/rcx_max.rules"

[[corner]]
name = "tt_025C_1v80"
rcx  = "$kit/rcx_nom.rules"

[[corner]]
name = "ff_n40C_1v95"
rcx  = "$kit/rcx_min.rules"

# ---- Drop-in ----------------------------------------------------------------
# The revision is laid out afresh on the compact floorplan and takes the
# place of the fixed compact die, so it keeps that die's ports, pin shapes,
# pin order and outline.
[frozen]
start  = "$part/evp.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision is a new base-layer revision that the chip top takes as a drop-in for the fixed compact die"

# ---- Fix test and port clocks ---------------------------------------------
# The revision carries the ABORT fix, so the fix's sweep of the whole
# block at ABORT, on its ports alone, runs on it too (tests/abort_fix). The
# port clock check is bound to the macro models in that run, because a gate
# enable that opens too often changes nothing at the ports and the wrapper's
# own check is left out of synthesized netlists (tests/port_clocks).
[[extra_bench]]
top       = "abort_fix_tb"
files     = ["tests/abort_fix/abort_fix_tb.sv", "tests/port_clocks/port_clock_check.sv",
             "tests/port_clocks/port_clock_bind.sv"]
timescale = "1ns/1ps"

# ---- Modes ------------------------------------------------------------------
# The constraints take the grade's core_clk period and crossing bound, the
# functional period in both modes, from these variables.
[[mode]]
name = "func"
sdc  = ["constraints/evp_func.sdc"]
vars = { EVP_CORE_PERIOD = "8.680556", EVP_CROSSING_BOUND = "8.680556" }

[[mode]]
name = "shift"
sdc  = ["constraints/evp_shift.sdc"]
vars = { EVP_CROSSING_BOUND = "8.680556" }

# ---- Memory macros ----------------------------------------------------------
# The layout reads run-time copies of the kit's LEFs with a gate area on each
# input pin (make kit-views), so that the antenna repair protects those pins.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/lowpower/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/lowpower/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ---- Crossings --------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req"]
reason = "APB request level into the core through evp_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack", "u_regs.done"]
reason = "access acknowledge and done levels into pclk through evp_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_req_sync.q"]
reason = "the core's synchronized request level back into pclk through evp_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "request words held on pclk while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_err"]
reason = "read data and error held on core_clk while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, released through evp_reset_sync in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the scan flops directly"

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "test inputs held constant in each mode"

# ---- Scan -------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# ---- Memory pins ------------------------------------------------------------
[[timing.macro_pin]]
name   = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the macros' 0.04 ns transition limit is below any cell's output, so these pins are held to the SDC's limit"

# ---- Structure --------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word aligned and the byte offset is ignored, as the interface description states"

# ---- Register matching ------------------------------------------------------
# The register match numbers the elements and bits of arrays declared from 1
# (or 2) from 0, where synthesis keeps the declared numbers, so these pair
# one or two places off. The layout netlist is proved equal to the RTL by
# make equiv.
[[retimed]]
registers = ["u_window.partial_b_s3*", "u_window.partial_c_s3*", "u_window.ev_energy*"]
reason    = "the carry-save operand registers of each lane's window sum hold bits from 1 and 2 up, so the match pairs them off by one and two bits, and the energy register that adds them has no partner"

[[retimed]]
registers = ["u_common_mode.valid_line*", "u_common_mode.tag_line*", "u_common_mode.row_good_line*",
             "cm_valid", "cm_tag", "cm_row_good",
             "u_window.meta_valid*", "u_window.meta_tag*", "u_window.meta_row_good*", "u_window.counted_s1"]
reason    = "the metadata delay lines of the common-mode unit and the window are declared from stage 1, so the match pairs each stage with its neighbour, and it names the last common-mode stage by the port that it drives"

[[retimed]]
registers = ["u_common_mode.group_sum_q*", "u_common_mode.group_carry_q*", "u_common_mode.group_count_q*"]
reason    = "the group sum, carry and count registers of the common-mode row sum read the delay-line stages above, so their next states differ under that pairing"

# ---- Supply feed and workload ---------------------------------------------
# met5 is the top metal, so the chip grid can join these straps only at the
# block edges. Each rail is fed there, not over the whole pin shapes.
[power]
# The workload runs with core_clk at the grade's period, since design.json
# keeps the 102.4 MHz period for the other configurations.
workload = "test=workload +period_ns=8.680556"

# Generated by tests/power_sources.py from build/lowpower/place/evp_placed.def: both ends of each
# met5 strap at the core's left and right edges.
sources.vccd1 = [
    ["met5", 11.72, 38.08], ["met5", 3238.98, 38.08],
    ["met5", 11.72, 65.28], ["met5", 3238.98, 65.28],
    ["met5", 11.72, 92.48], ["met5", 3238.98, 92.48],
    ["met5", 11.72, 119.68], ["met5", 3238.98, 119.68],
    ["met5", 11.72, 146.88], ["met5", 3238.98, 146.88],
    ["met5", 11.72, 174.08], ["met5", 3238.98, 174.08],
    ["met5", 11.72, 201.28], ["met5", 3238.98, 201.28],
    ["met5", 11.72, 228.48], ["met5", 3238.98, 228.48],
    ["met5", 11.72, 255.68], ["met5", 3238.98, 255.68],
    ["met5", 11.72, 282.88], ["met5", 3238.98, 282.88],
    ["met5", 11.72, 310.08], ["met5", 3238.98, 310.08],
    ["met5", 11.72, 337.28], ["met5", 3238.98, 337.28],
    ["met5", 11.72, 364.48], ["met5", 3238.98, 364.48],
    ["met5", 11.72, 391.68], ["met5", 3238.98, 391.68],
    ["met5", 11.72, 418.88], ["met5", 3238.98, 418.88],
    ["met5", 11.72, 446.08], ["met5", 3238.98, 446.08],
    ["met5", 11.72, 473.28], ["met5", 3238.98, 473.28],
    ["met5", 11.72, 500.48], ["met5", 3238.98, 500.48],
    ["met5", 11.72, 527.68], ["met5", 3238.98, 527.68],
    ["met5", 11.72, 554.88], ["met5", 3238.98, 554.88],
    ["met5", 11.72, 582.08], ["met5", 3238.98, 582.08],
    ["met5", 11.72, 609.28], ["met5", 3238.98, 609.28],
    ["met5", 11.72, 636.48], ["met5", 3238.98, 636.48],
    ["met5", 11.72, 663.68], ["met5", 3238.98, 663.68],
    ["met5", 11.72, 690.88], ["met5", 3238.98, 690.88],
    ["met5", 11.72, 718.08], ["met5", 3238.98, 718.08],
    ["met5", 11.72, 745.28], ["met5", 3238.98, 745.28],
    ["met5", 11.72, 772.48], ["met5", 3238.98, 772.48],
    ["met5", 11.72, 799.68], ["met5", 3238.98, 799.68],
    ["met5", 11.72, 826.88], ["met5", 3238.98, 826.88],
    ["met5", 11.72, 854.08], ["met5", 3238.98, 854.08],
    ["met5", 11.72, 881.28], ["met5", 3238.98, 881.28],
    ["met5", 11.72, 908.48], ["met5", 3238.98, 908.48],
    ["met5", 11.72, 935.68], ["met5", 3238.98, 935.68],
    ["met5", 11.72, 962.88], ["met5", 3238.98, 962.88],
    ["met5", 11.72, 990.08], ["met5", 3238.98, 990.08],
    ["met5", 11.72, 1017.28], ["met5", 3238.98, 1017.28],
    ["met5", 11.72, 1044.48], ["met5", 3238.98, 1044.48],
    ["met5", 11.72, 1071.68], ["met5", 3238.98, 1071.68],
    ["met5", 11.72, 1098.88], ["met5", 3238.98, 1098.88],
    ["met5", 11.72, 1126.08], ["met5", 3238.98, 1126.08],
    ["met5", 11.72, 1153.28], ["met5", 3238.98, 1153.28],
    ["met5", 11.72, 1180.48], ["met5", 3238.98, 1180.48],
    ["met5", 11.72, 1207.68], ["met5", 3238.98, 1207.68],
    ["met5", 11.72, 1234.88], ["met5", 3238.98, 1234.88],
    ["met5", 11.72, 1262.08], ["met5", 3238.98, 1262.08],
    ["met5", 11.72, 1289.28], ["met5", 3238.98, 1289.28],
    ["met5", 11.72, 1316.48], ["met5", 3238.98, 1316.48],
    ["met5", 11.72, 1343.68], ["met5", 3238.98, 1343.68],
    ["met5", 11.72, 1370.88], ["met5", 3238.98, 1370.88],
    ["met5", 11.72, 1398.08], ["met5", 3238.98, 1398.08],
    ["met5", 11.72, 1425.28], ["met5", 3238.98, 1425.28],
    ["met5", 11.72, 1452.48], ["met5", 3238.98, 1452.48],
    ["met5", 11.72, 1479.68], ["met5", 3238.98, 1479.68],
    ["met5", 11.72, 1506.88], ["met5", 3238.98, 1506.88],
    ["met5", 11.72, 1534.08], ["met5", 3238.98, 1534.08],
    ["met5", 11.72, 1561.28], ["met5", 3238.98, 1561.28],
    ["met5", 11.72, 1588.48], ["met5", 3238.98, 1588.48],
]
sources.vssd1 = [
    ["met5", 11.72, 24.48], ["met5", 3238.18, 24.48],
    ["met5", 11.72, 51.68], ["met5", 3238.18, 51.68],
    ["met5", 11.72, 78.88], ["met5", 3238.18, 78.88],
    ["met5", 11.72, 106.08], ["met5", 3238.18, 106.08],
    ["met5", 11.72, 133.28], ["met5", 3238.18, 133.28],
    ["met5", 11.72, 160.48], ["met5", 3238.18, 160.48],
    ["met5", 11.72, 187.68], ["met5", 3238.18, 187.68],
    ["met5", 11.72, 214.88], ["met5", 3238.18, 214.88],
    ["met5", 11.72, 242.08], ["met5", 3238.18, 242.08],
    ["met5", 11.72, 269.28], ["met5", 3238.18, 269.28],
    ["met5", 11.72, 296.48], ["met5", 3238.18, 296.48],
    ["met5", 11.72, 323.68], ["met5", 3238.18, 323.68],
    ["met5", 11.72, 350.88], ["met5", 3238.18, 350.88],
    ["met5", 11.72, 378.08], ["met5", 3238.18, 378.08],
    ["met5", 11.72, 405.28], ["met5", 3238.18, 405.28],
    ["met5", 11.72, 432.48], ["met5", 3238.18, 432.48],
    ["met5", 11.72, 459.68], ["met5", 3238.18, 459.68],
    ["met5", 11.72, 486.88], ["met5", 3238.18, 486.88],
    ["met5", 11.72, 514.08], ["met5", 3238.18, 514.08],
    ["met5", 11.72, 541.28], ["met5", 3238.18, 541.28],
    ["met5", 11.72, 568.48], ["met5", 3238.18, 568.48],
    ["met5", 11.72, 595.68], ["met5", 3238.18, 595.68],
    ["met5", 11.72, 622.88], ["met5", 3238.18, 622.88],
    ["met5", 11.72, 650.08], ["met5", 3238.18, 650.08],
    ["met5", 11.72, 677.28], ["met5", 3238.18, 677.28],
    ["met5", 11.72, 704.48], ["met5", 3238.18, 704.48],
    ["met5", 11.72, 731.68], ["met5", 3238.18, 731.68],
    ["met5", 11.72, 758.88], ["met5", 3238.18, 758.88],
    ["met5", 11.72, 786.08], ["met5", 3238.18, 786.08],
    ["met5", 11.72, 813.28], ["met5", 3238.18, 813.28],
    ["met5", 11.72, 840.48], ["met5", 3238.18, 840.48],
    ["met5", 11.72, 867.68], ["met5", 3238.18, 867.68],
    ["met5", 11.72, 894.88], ["met5", 3238.18, 894.88],
    ["met5", 11.72, 922.08], ["met5", 3238.18, 922.08],
    ["met5", 11.72, 949.28], ["met5", 3238.18, 949.28],
    ["met5", 11.72, 976.48], ["met5", 3238.18, 976.48],
    ["met5", 11.72, 1003.68], ["met5", 3238.18, 1003.68],
    ["met5", 11.72, 1030.88], ["met5", 3238.18, 1030.88],
    ["met5", 11.72, 1058.08], ["met5", 3238.18, 1058.08],
    ["met5", 11.72, 1085.28], ["met5", 3238.18, 1085.28],
    ["met5", 11.72, 1112.48], ["met5", 3238.18, 1112.48],
    ["met5", 11.72, 1139.68], ["met5", 3238.18, 1139.68],
    ["met5", 11.72, 1166.88], ["met5", 3238.18, 1166.88],
    ["met5", 11.72, 1194.08], ["met5", 3238.18, 1194.08],
    ["met5", 11.72, 1221.28], ["met5", 3238.18, 1221.28],
    ["met5", 11.72, 1248.48], ["met5", 3238.18, 1248.48],
    ["met5", 11.72, 1275.68], ["met5", 3238.18, 1275.68],
    ["met5", 11.72, 1302.88], ["met5", 3238.18, 1302.88],
    ["met5", 11.72, 1330.08], ["met5", 3238.18, 1330.08],
    ["met5", 11.72, 1357.28], ["met5", 3238.18, 1357.28],
    ["met5", 11.72, 1384.48], ["met5", 3238.18, 1384.48],
    ["met5", 11.72, 1411.68], ["met5", 3238.18, 1411.68],
    ["met5", 11.72, 1438.88], ["met5", 3238.18, 1438.88],
    ["met5", 11.72, 1466.08], ["met5", 3238.18, 1466.08],
    ["met5", 11.72, 1493.28], ["met5", 3238.18, 1493.28],
    ["met5", 11.72, 1520.48], ["met5", 3238.18, 1520.48],
    ["met5", 11.72, 1547.68], ["met5", 3238.18, 1547.68],
    ["met5", 11.72, 1574.88], ["met5", 3238.18, 1574.88],
    ["met5", 11.72, 1602.08], ["met5", 3238.18, 1602.08],
]
