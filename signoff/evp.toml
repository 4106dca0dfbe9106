# -----------------------------------------------------------------------------
# evp.toml
# Sign-off configuration of the evp block level
# -----------------------------------------------------------------------------
include = "signoff/evp.limits.toml"
design  = "design.json"

# A frozen copy of a layout can be judged with -D layout=DIR -D synth=FILE.
[vars]
layout = "build/evp/final"
synth  = "build/evp/synth/evp.v"

[files]
synth = "$synth"
def   = "$layout/evp.def"
gds   = "$layout/evp.gds"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/evp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/evp_shift.sdc"]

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
