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
[[retimed]]
registers = ["u_window.*", "u_common_mode.*", "cm_valid", "cm_tag", "cm_row_good"]
reason    = "synthesis exchanges the equal carry-save operand registers and joins the metadata delay lines of these units, which the register match can't pair; the layout netlist is proved equal to the RTL by make equiv"
