# Keelson-DBD sign-off configuration
include = "signoff/dbd.limits.toml"
design = "design.json"

[files]
synth = "build/dbd/synth.v"
def = "build/dbd/final.def"
gds = "build/dbd/final.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/dbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbd_shift.sdc"]

# Kit SRAMs with the project's own behavioural models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
