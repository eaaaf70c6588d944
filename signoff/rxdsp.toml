include = "signoff/rxdsp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rxdsp/synth/rxdsp.v"
def = "build/rxdsp/final/rxdsp.def"
gds = "build/rxdsp/final/rxdsp.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/rxdsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rxdsp_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
