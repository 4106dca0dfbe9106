# -----------------------------------------------------------------------------
# evp_presetn.toml
# presetn handshake fix of the frozen evp layout
# -----------------------------------------------------------------------------
include = "signoff/evp.limits.toml"
design  = "build/presetn/design.json"

# The design is the patched copy of the RTL (make LAYOUT=presetn design-rtl),
# files.synth its synthesis. Another copy can be judged with -D layout=DIR,
# -D start=DIR and -D synth=FILE.
[vars]
layout = "build/presetn/evp/final"
start  = "build/evp/final"
synth  = "build/presetn/synth/evp.v"

[files]
synth = "$synth"
def   = "$layout/evp.def"
gds   = "$layout/evp.gds"

# ---- Frozen layout ----------------------------------------------------------
# The fix adds six flops, two ties, five gates and a buffer in free sites of
# the routed frozen layout and routes their nets around the held wiring. No
# start cell moves.
[frozen]
start  = "$start/evp.def"
keep   = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "a base-layer ECO holds off the APB transfer decode until the synchronizers of core state have sampled the core after presetn, holds off each access for the core until the core has seen the previous request fall, and drops a request that the core has not yet synchronized when presetn is asserted"

# ---- Modes ------------------------------------------------------------------
# The constraints take the grade's core_clk period and crossing bound, the
# functional period in both modes, from these variables.
[[mode]]
name = "func"
sdc  = ["constraints/evp_func.sdc"]
vars = { EVP_CORE_PERIOD = "9.765625", EVP_CROSSING_BOUND = "9.765625" }

[[mode]]
name = "shift"
sdc  = ["constraints/evp_shift.sdc"]
vars = { EVP_CROSSING_BOUND = "9.765625" }

# ---- Memory macros ----------------------------------------------------------
# The layout reads run-time copies of the kit's LEFs with a gate area on each
# input pin (make kit-views), so that the antenna repair protects those pins.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/evp/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/evp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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

# ---- Supply feed ------------------------------------------------------------
# met5 is the top metal, so the chip grid can join these straps only at the
# block edges. Each rail is fed there, not over the whole pin shapes.
[power]
# Generated by tests/power_sources.py from build/evp/final/evp.def: both ends of each
# met5 strap at the core's left and right edges.
sources.vccd1 = [
    ["met5", 11.72, 38.08], ["met5", 3524.30, 38.08],
    ["met5", 11.72, 65.28], ["met5", 3524.30, 65.28],
    ["met5", 11.72, 92.48], ["met5", 3524.30, 92.48],
    ["met5", 11.72, 119.68], ["met5", 3524.30, 119.68],
    ["met5", 11.72, 146.88], ["met5", 3524.30, 146.88],
    ["met5", 11.72, 174.08], ["met5", 3524.30, 174.08],
    ["met5", 11.72, 201.28], ["met5", 3524.30, 201.28],
    ["met5", 11.72, 228.48], ["met5", 3524.30, 228.48],
    ["met5", 11.72, 255.68], ["met5", 3524.30, 255.68],
    ["met5", 11.72, 282.88], ["met5", 3524.30, 282.88],
    ["met5", 11.72, 310.08], ["met5", 3524.30, 310.08],
    ["met5", 11.72, 337.28], ["met5", 3524.30, 337.28],
    ["met5", 11.72, 364.48], ["met5", 3524.30, 364.48],
    ["met5", 11.72, 391.68], ["met5", 3524.30, 391.68],
    ["met5", 11.72, 418.88], ["met5", 3524.30, 418.88],
    ["met5", 11.72, 446.08], ["met5", 3524.30, 446.08],
    ["met5", 11.72, 473.28], ["met5", 3524.30, 473.28],
    ["met5", 11.72, 500.48], ["met5", 3524.30, 500.48],
    ["met5", 11.72, 527.68], ["met5", 3524.30, 527.68],
    ["met5", 11.72, 554.88], ["met5", 3524.30, 554.88],
    ["met5", 11.72, 582.08], ["met5", 3524.30, 582.08],
    ["met5", 11.72, 609.28], ["met5", 3524.30, 609.28],
    ["met5", 11.72, 636.48], ["met5", 3524.30, 636.48],
    ["met5", 11.72, 663.68], ["met5", 3524.30, 663.68],
    ["met5", 11.72, 690.88], ["met5", 3524.30, 690.88],
    ["met5", 11.72, 718.08], ["met5", 3524.30, 718.08],
    ["met5", 11.72, 745.28], ["met5", 3524.30, 745.28],
    ["met5", 11.72, 772.48], ["met5", 3524.30, 772.48],
    ["met5", 11.72, 799.68], ["met5", 3524.30, 799.68],
    ["met5", 11.72, 826.88], ["met5", 3524.30, 826.88],
    ["met5", 11.72, 854.08], ["met5", 3524.30, 854.08],
    ["met5", 11.72, 881.28], ["met5", 3524.30, 881.28],
    ["met5", 11.72, 908.48], ["met5", 3524.30, 908.48],
    ["met5", 11.72, 935.68], ["met5", 3524.30, 935.68],
    ["met5", 11.72, 962.88], ["met5", 3524.30, 962.88],
    ["met5", 11.72, 990.08], ["met5", 3524.30, 990.08],
    ["met5", 11.72, 1017.28], ["met5", 3524.30, 1017.28],
    ["met5", 11.72, 1044.48], ["met5", 3524.30, 1044.48],
    ["met5", 11.72, 1071.68], ["met5", 3524.30, 1071.68],
    ["met5", 11.72, 1098.88], ["met5", 3524.30, 1098.88],
    ["met5", 11.72, 1126.08], ["met5", 3524.30, 1126.08],
    ["met5", 11.72, 1153.28], ["met5", 3524.30, 1153.28],
    ["met5", 11.72, 1180.48], ["met5", 3524.30, 1180.48],
    ["met5", 11.72, 1207.68], ["met5", 3524.30, 1207.68],
    ["met5", 11.72, 1234.88], ["met5", 3524.30, 1234.88],
    ["met5", 11.72, 1262.08], ["met5", 3524.30, 1262.08],
    ["met5", 11.72, 1289.28], ["met5", 3524.30, 1289.28],
    ["met5", 11.72, 1316.48], ["met5", 3524.30, 1316.48],
    ["met5", 11.72, 1343.68], ["met5", 3524.30, 1343.68],
    ["met5", 11.72, 1370.88], ["met5", 3524.30, 1370.88],
    ["met5", 11.72, 1398.08], ["met5", 3524.30, 1398.08],
    ["met5", 11.72, 1425.28], ["met5", 3524.30, 1425.28],
    ["met5", 11.72, 1452.48], ["met5", 3524.30, 1452.48],
    ["met5", 11.72, 1479.68], ["met5", 3524.30, 1479.68],
    ["met5", 11.72, 1506.88], ["met5", 3524.30, 1506.88],
    ["met5", 11.72, 1534.08], ["met5", 3524.30, 1534.08],
    ["met5", 11.72, 1561.28], ["met5", 3524.30, 1561.28],
    ["met5", 11.72, 1588.48], ["met5", 3524.30, 1588.48],
    ["met5", 11.72, 1615.68], ["met5", 3524.30, 1615.68],
    ["met5", 11.72, 1642.88], ["met5", 3524.30, 1642.88],
    ["met5", 11.72, 1670.08], ["met5", 3524.30, 1670.08],
    ["met5", 11.72, 1697.28], ["met5", 3524.30, 1697.28],
    ["met5", 11.72, 1724.48], ["met5", 3524.30, 1724.48],
    ["met5", 11.72, 1751.68], ["met5", 3524.30, 1751.68],
]
sources.vssd1 = [
    ["met5", 11.72, 24.48], ["met5", 3524.30, 24.48],
    ["met5", 11.72, 51.68], ["met5", 3524.30, 51.68],
    ["met5", 11.72, 78.88], ["met5", 3524.30, 78.88],
    ["met5", 11.72, 106.08], ["met5", 3524.30, 106.08],
    ["met5", 11.72, 133.28], ["met5", 3524.30, 133.28],
    ["met5", 11.72, 160.48], ["met5", 3524.30, 160.48],
    ["met5", 11.72, 187.68], ["met5", 3524.30, 187.68],
    ["met5", 11.72, 214.88], ["met5", 3524.30, 214.88],
    ["met5", 11.72, 242.08], ["met5", 3524.30, 242.08],
    ["met5", 11.72, 269.28], ["met5", 3524.30, 269.28],
    ["met5", 11.72, 296.48], ["met5", 3524.30, 296.48],
    ["met5", 11.72, 323.68], ["met5", 3524.30, 323.68],
    ["met5", 11.72, 350.88], ["met5", 3524.30, 350.88],
    ["met5", 11.72, 378.08], ["met5", 3524.30, 378.08],
    ["met5", 11.72, 405.28], ["met5", 3524.30, 405.28],
    ["met5", 11.72, 432.48], ["met5", 3524.30, 432.48],
    ["met5", 11.72, 459.68], ["met5", 3524.30, 459.68],
    ["met5", 11.72, 486.88], ["met5", 3524.30, 486.88],
    ["met5", 11.72, 514.08], ["met5", 3524.30, 514.08],
    ["met5", 11.72, 541.28], ["met5", 3524.30, 541.28],
    ["met5", 11.72, 568.48], ["met5", 3524.30, 568.48],
    ["met5", 11.72, 595.68], ["met5", 3524.30, 595.68],
    ["met5", 11.72, 622.88], ["met5", 3524.30, 622.88],
    ["met5", 11.72, 650.08], ["met5", 3524.30, 650.08],
    ["met5", 11.72, 677.28], ["met5", 3524.30, 677.28],
    ["met5", 11.72, 704.48], ["met5", 3524.30, 704.48],
    ["met5", 11.72, 731.68], ["met5", 3524.30, 731.68],
    ["met5", 11.72, 758.88], ["met5", 3524.30, 758.88],
    ["met5", 11.72, 786.08], ["met5", 3524.30, 786.08],
    ["met5", 11.72, 813.28], ["met5", 3524.30, 813.28],
    ["met5", 11.72, 840.48], ["met5", 3524.30, 840.48],
    ["met5", 11.72, 867.68], ["met5", 3524.30, 867.68],
    ["met5", 11.72, 894.88], ["met5", 3524.30, 894.88],
    ["met5", 11.72, 922.08], ["met5", 3524.30, 922.08],
    ["met5", 11.72, 949.28], ["met5", 3524.30, 949.28],
    ["met5", 11.72, 976.48], ["met5", 3524.30, 976.48],
    ["met5", 11.72, 1003.68], ["met5", 3524.30, 1003.68],
    ["met5", 11.72, 1030.88], ["met5", 3524.30, 1030.88],
    ["met5", 11.72, 1058.08], ["met5", 3524.30, 1058.08],
    ["met5", 11.72, 1085.28], ["met5", 3524.30, 1085.28],
    ["met5", 11.72, 1112.48], ["met5", 3524.30, 1112.48],
    ["met5", 11.72, 1139.68], ["met5", 3524.30, 1139.68],
    ["met5", 11.72, 1166.88], ["met5", 3524.30, 1166.88],
    ["met5", 11.72, 1194.08], ["met5", 3524.30, 1194.08],
    ["met5", 11.72, 1221.28], ["met5", 3524.30, 1221.28],
    ["met5", 11.72, 1248.48], ["met5", 3524.30, 1248.48],
    ["met5", 11.72, 1275.68], ["met5", 3524.30, 1275.68],
    ["met5", 11.72, 1302.88], ["met5", 3524.30, 1302.88],
    ["met5", 11.72, 1330.08], ["met5", 3524.30, 1330.08],
    ["met5", 11.72, 1357.28], ["met5", 3524.30, 1357.28],
    ["met5", 11.72, 1384.48], ["met5", 3524.30, 1384.48],
    ["met5", 11.72, 1411.68], ["met5", 3524.30, 1411.68],
    ["met5", 11.72, 1438.88], ["met5", 3524.30, 1438.88],
    ["met5", 11.72, 1466.08], ["met5", 3524.30, 1466.08],
    ["met5", 11.72, 1493.28], ["met5", 3524.30, 1493.28],
    ["met5", 11.72, 1520.48], ["met5", 3524.30, 1520.48],
    ["met5", 11.72, 1547.68], ["met5", 3524.30, 1547.68],
    ["met5", 11.72, 1574.88], ["met5", 3524.30, 1574.88],
    ["met5", 11.72, 1602.08], ["met5", 3524.30, 1602.08],
    ["met5", 11.72, 1629.28], ["met5", 3524.30, 1629.28],
    ["met5", 11.72, 1656.48], ["met5", 3524.30, 1656.48],
    ["met5", 11.72, 1683.68], ["met5", 3524.30, 1683.68],
    ["met5", 11.72, 1710.88], ["met5", 3524.30, 1710.88],
    ["met5", 11.72, 1738.08], ["met5", 3524.30, 1738.08],
]
