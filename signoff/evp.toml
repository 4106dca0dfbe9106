# -----------------------------------------------------------------------------
# evp.toml
# Sign-off configuration of the evp block level
# -----------------------------------------------------------------------------
include = "signoff/evp.limits.toml"
design  = "design.json"

[files]
synth = "build/evp/synth/evp.v"
def   = "build/evp/final/evp.def"
gds   = "build/evp/final/evp.gds"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/evp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/evp_shift.sdc"]

# ---- Memory macros ----------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
