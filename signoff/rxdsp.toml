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

# PORT BUDGETS OF OUR OWN
# The scan ports have the project's own budget. The functional ports keep their
# functional budgets in the shift mode, where the clocks are slower.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["tx_*"]
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["rx_*"]
modes = ["shift"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["ted_*"]
modes = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# SRAM PINS
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the kit's 0.04 ns slew limit on SRAM address and mask pins is met by no cell; these pins are held to the design's 0.75 ns"
