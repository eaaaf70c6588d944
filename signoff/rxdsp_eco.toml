include = "signoff/rxdsp.limits.toml"
design = "build/patched/design.json"
patience = 4

[files]
synth = "build/rxdsp/patch_synth/rxdsp.v"
def = "build/rxdsp/patch/rxdsp.def"
gds = "build/rxdsp/patch/rxdsp.gds"

# LOGIC, HOLD, PLACEMENT AND METAL ECO
# Version 1.4 is version 1.0's routed database with the clock trunk mended by 1.1 to 1.3 (1.1 routed the
# trunk's neighbours again, 1.2 drew the trunk wire again by script, 1.3 moved four clock cells, each
# with its distance and reason in flow/trunk_mend_settings.tcl and runs/23), and with 1.4's logic and
# hold ECO (runs/24): the adaptation unit's five due registers give way to one register and the
# patched netlist's due logic, delay cells mend shift-mode hold, and gates on the paths that the new
# logic lengthened are sized up. The table compares the layout with 1.0's, so it holds the whole
# change since 1.0. netlist, logic and base_layers are not kept, because 1.4 changes the logic.
[frozen]
start = "build/rxdsp/final/rxdsp.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
# Under except: 1.3's four moved clock cells; 1.4's new register, placed where upd_ffe stood, on its
# clock wire; 1.4's removed registers and the input logic that only they read; and the gates that 1.4's
# setup trim sized up and that legalizing moved by a few sites, with one neighbour (_131447_, 0.92 um).
except = [
    "clock_sabaa_free9", "clock_nbbba_gated0", "clock_nbbba_free3",
    "u_adapt.gen_gate[0].u_gate.u_cell_copy16",
    "u_adapt.broadcast_valid$_DFF_PP0_",
    "u_adapt.upd_ffe$_DFF_PP0_", "u_adapt.upd_dense$_DFF_PP0_", "u_adapt.upd_win$_DFF_PP0_",
    "u_adapt.broadcast_target_due$_DFF_PP0_", "u_adapt.broadcast_pred_due$_DFF_PP0_", "hold96428",
    "rebuffer9052", "_125934_", "rebuffer9051", "rebuffer9049", "rebuffer9050", "_135208_", "_125932_",
    "_125933_", "_117387_", "_135206_", "_135201_", "_135203_", "_135207_", "_125935_", "_117390_",
    "_117384_", "_125931_", "_117386_", "_117385_", "_124174_", "_135204_", "_125930_", "_135199_",
    "_135200_", "_117380_", "_127547_", "_117381_", "_135202_", "_117388_", "_126686_", "_117389_",
    "_116275_", "load_slew26714", "_097335_", "_108640_", "_117383_", "_124806_", "_118198_",
    "_127418_", "_124177_", "_102484_", "_117378_", "_117379_", "_103820_", "_097618_", "_124164_",
    "_117382_", "_118274_",
    "_128797_", "_131447_", "rebuffer25809", "rebuffer2619", "rebuffer36879", "rebuffer68748",
    "rebuffer8129", "rebuffer8140", "rebuffer8874", "remap47537", "remap52918", "remap52919"
]
reason = "a logic, hold, placement and metal ECO on the released layout of version 1.0, which the same flow rebuilds byte for byte; the cells under except are 1.3's moved clock cells (flow/trunk_mend_settings.tcl, runs/23), and 1.4's removed due registers and their input logic, its new register and the cells that its placement moved (runs/24)"

# MODES
[[mode]]
name = "func"
sdc = ["build/patched/flow/constraints/rxdsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/patched/flow/constraints/rxdsp_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/grade/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lef = "build/grade/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# BENCHES
# The clock-gate activity bench runs against every mutant too, where the main bench sees no change at
# the ports when a gate opens more often than it should.
[[extra_bench]]
top = "rxdsp_gate_tb"
files = ["tests/gates/rxdsp_gate_tb.sv"]
timescale = "1ns/1ps"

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
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's 0.04 ns slew limit on SRAM address and mask pins, the end of the macro's characterized tables, is met at ss by no buffer, and only by a 16x inverter beside the pin with an input edge of 0.1 ns or less; these pins are held to the design's 0.75 ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_sym_n"]
to = ["u_sym_reset.meta", "u_sym_reset.released"]
modes = ["func"]
reason = "symbol-domain reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.meta", "u_reg_reset.released"]
modes = ["func"]
reason = "register-domain reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_sym_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode both reset pins reach every flop and clock gate directly, so that the tester controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.forward", "u_regs.done"]
reason = "request level into the symbol domain and completion level back, each through two flops"

[[crossing]]
scheme = "reset"
from = ["u_regs.alive"]
reason = "the symbol domain's alive flag, cleared by its reset and set by its first edge, reaches the register side through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_addr", "u_regs.held_wdata", "u_regs.held_wr"]
reason = "address, data and direction are held while the forwarded request is high, and the symbol side loads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.sym_rdata"]
reason = "read data are held while the completion is high, and the register side captures them only on its synchronized completion"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_reg to clk_sym flops"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# FAULTS
# Deliberate test bugs for the own checks: each damages the RTL or the DEF that one check reads, in
# sign-off's copy of the build, and the check must fail with the line named. make -o keeps the damaged
# DEF from being written again.
[[fault]]
name = "macro_off_grid"
build = "python3 tests/faults/damage.py macro-off-grid build/rxdsp/placed.def"
command = "make -o build/rxdsp/placed.def check-floorplan"
says = "off the 6.9 um grid"
needs = ["build/rxdsp/placed.def", "build/rxdsp/synth/rxdsp.v"]

[[fault]]
name = "weak_data_drivers"
build = "python3 tests/faults/damage.py weak-data-drivers build/rxdsp/patch/rxdsp.def"
command = "make -o build/rxdsp/patch/rxdsp.def grade-transition LAYOUT=build/rxdsp/patch/rxdsp.def SPEF=build/rxdsp/patch/spef/%CORNER%.spef CHECK_DIR=build/rxdsp/patch/checks"
says = "GRADE TRANSITION ss_100C_1v60: FAIL"
needs = ["build/rxdsp/patch/rxdsp.def", "build/rxdsp/patch/spef/*.spef", "build/grade/lib/*.lib"]

[[fault]]
name = "weak_clock_tree"
build = "python3 tests/faults/damage.py weak-clock-tree build/rxdsp/patch/rxdsp.def"
command = "make -o build/rxdsp/patch/rxdsp.def clock-tree LAYOUT=build/rxdsp/patch/rxdsp.def SPEF=build/rxdsp/patch/spef/%CORNER%.spef CHECK_DIR=build/rxdsp/patch/checks"
says = "CLOCK TREE ss_100C_1v60: FAIL"
needs = ["build/rxdsp/patch/rxdsp.def", "build/rxdsp/patch/spef/*.spef", "build/grade/lib/*.lib"]

[[fault]]
name = "cut_scan_enable"
build = "python3 tests/faults/damage.py cut-scan-enable build/rxdsp/patch/rxdsp.def"
command = "make -o build/rxdsp/patch/rxdsp.def scan-shift LAYOUT=build/rxdsp/patch/rxdsp.def SPEF=build/rxdsp/patch/spef/%CORNER%.spef CHECK_DIR=build/rxdsp/patch/checks"
says = "SCAN SHIFT FAIL"
needs = ["build/rxdsp/patch/rxdsp.def"]

[[fault]]
name = "unreset_output"
build = "python3 tests/faults/damage.py unreset-output build/rxdsp/patch/rxdsp.def"
command = "make -o build/rxdsp/patch/rxdsp.def reset-x-layout LAYOUT=build/rxdsp/patch/rxdsp.def SPEF=build/rxdsp/patch/spef/%CORNER%.spef CHECK_DIR=build/rxdsp/patch/checks"
says = "RESET X FAIL"
needs = ["build/rxdsp/patch/rxdsp.def"]

[[fault]]
name = "swapped_gate"
build = "python3 tests/faults/damage.py swap-gate build/rxdsp/patch/rxdsp.def"
command = "make -o build/rxdsp/patch/rxdsp.def equivalence-layout LAYOUT=build/rxdsp/patch/rxdsp.def SPEF=build/rxdsp/patch/spef/%CORNER%.spef CHECK_DIR=build/rxdsp/patch/checks"
says = "equivalence-layout: FAILED"
needs = ["build/rxdsp/patch/rxdsp.def", "build/rxdsp/patch_synth/stages/*", "build/grade/lib/*.lib"]

[[fault]]
name = "gate_open_on_any_write"
patch = "tests/faults/gate_open_on_any_write.patch"
command = "make gate-activity"
says = "BENCH FAIL"

[[fault]]
name = "trunk_on_met3"
build = "python3 tests/faults/damage.py trunk-on-met3 build/rxdsp/patch/rxdsp.def"
command = "make -o build/rxdsp/patch/rxdsp.def grade-trunk LAYOUT=build/rxdsp/patch/rxdsp.def CHECK_DIR=build/rxdsp/patch/checks"
says = "CLOCK TRUNK: FAIL"
needs = ["build/rxdsp/patch/rxdsp.def", "build/grade/lib/*.lib", "build/grade/lef/*.lef"]

[[fault]]
name = "narrow_trunk"
build = "python3 tests/faults/damage.py narrow-trunk build/rxdsp/patch/rxdsp.def"
command = "make -o build/rxdsp/patch/rxdsp.def grade-trunk LAYOUT=build/rxdsp/patch/rxdsp.def CHECK_DIR=build/rxdsp/patch/checks"
says = "CLOCK TRUNK: FAIL"
needs = ["build/rxdsp/patch/rxdsp.def", "build/grade/lib/*.lib", "build/grade/lef/*.lef"]
