include = "signoff/rxdsp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rxdsp/synth/rxdsp.v"
def = "build/rxdsp/mend/rxdsp.def"
gds = "build/rxdsp/mend/rxdsp.gds"

# PLACEMENT AND METAL ECO
# Version 1.3 is version 1.0's routed database with the clock trunk mended: in 1.1, signal wires of the
# nets beside the trunk were routed again and antenna faults mended with metal bridges; in 1.2, trunk
# wire off the rule was taken out and drawn again on met4 and met5 by script; in 1.3, four clock cells
# move, with the fill cells that make room for them, so that their pins reach a free rule track, and
# the last pins and joins are drawn (flow/trunk_mend_settings.tcl gives each move, its distance and its
# reason). The table below compares the layout with 1.0's, so it holds the whole change since 1.0.
[frozen]
start = "build/rxdsp/final/rxdsp.def"
keep = ["ports", "netlist", "logic", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
# Version 1.3's moves (flow/trunk_mend_settings.tcl, runs/23), each the least that lets the pin reach a
# free met4 rule track or keeps the clock transition within the stage's guard:
# clock_sabaa_free9 3.68 um east, past a VPWR strap (fill FILLER_220_1798 9.20 um west into its place);
# clock_nbbba_gated0 1.84 um west, out of the channel between a trunk rule wire and a VPWR strap (fill
# FILLER_411_4414 9.20 um east); clock_nbbba_free3 out of the same channel, two rows down and 2.76 um
# west, 8.20 um (fills FILLER_405_4437 and _4439 12.88 um west, FILLER_405_4409 10.58 um east,
# FILLER_405_4417, _4425 and _4433 two rows up, 5.90 um); u_adapt.gen_gate[0].u_gate.u_cell_copy16 out
# of the channel between a VPWR strap and a trunk rule wire, one row down and 1.84 um east, 4.56 um
# (fills FILLER_269_1704, FILLER_268_1690, _1698 and _1706, 4.56 um each).
except = ["clock_sabaa_free9", "clock_nbbba_gated0", "clock_nbbba_free3", "u_adapt.gen_gate[0].u_gate.u_cell_copy16",
    "FILLER_220_1798", "FILLER_411_4414", "FILLER_405_4437", "FILLER_405_4439", "FILLER_405_4409", "FILLER_405_4417",
    "FILLER_405_4425", "FILLER_405_4433", "FILLER_269_1704", "FILLER_268_1690", "FILLER_268_1698", "FILLER_268_1706"]
reason = "a placement and metal ECO on the released layout of version 1.0, which the same flow rebuilds byte for byte; the cells under except are the four clock cells that version 1.3 moves and the fill cells that make room for them, each with its distance and reason in flow/trunk_mend_settings.tcl and runs/23"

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
build = "python3 tests/faults/damage.py weak-data-drivers build/rxdsp/mend/rxdsp.def"
command = "make -o build/rxdsp/mend/rxdsp.def grade-transition LAYOUT=build/rxdsp/mend/rxdsp.def SPEF=build/rxdsp/mend/spef/%CORNER%.spef CHECK_DIR=build/rxdsp/mend/checks"
says = "GRADE TRANSITION ss_100C_1v60: FAIL"
needs = ["build/rxdsp/mend/rxdsp.def", "build/rxdsp/mend/spef/*.spef", "build/grade/lib/*.lib"]

[[fault]]
name = "weak_clock_tree"
build = "python3 tests/faults/damage.py weak-clock-tree build/rxdsp/mend/rxdsp.def"
command = "make -o build/rxdsp/mend/rxdsp.def clock-tree LAYOUT=build/rxdsp/mend/rxdsp.def SPEF=build/rxdsp/mend/spef/%CORNER%.spef CHECK_DIR=build/rxdsp/mend/checks"
says = "CLOCK TREE ss_100C_1v60: FAIL"
needs = ["build/rxdsp/mend/rxdsp.def", "build/rxdsp/mend/spef/*.spef", "build/grade/lib/*.lib"]

[[fault]]
name = "cut_scan_enable"
build = "python3 tests/faults/damage.py cut-scan-enable build/rxdsp/mend/rxdsp.def"
command = "make -o build/rxdsp/mend/rxdsp.def scan-shift LAYOUT=build/rxdsp/mend/rxdsp.def SPEF=build/rxdsp/mend/spef/%CORNER%.spef CHECK_DIR=build/rxdsp/mend/checks"
says = "SCAN SHIFT FAIL"
needs = ["build/rxdsp/mend/rxdsp.def"]

[[fault]]
name = "unreset_output"
build = "python3 tests/faults/damage.py unreset-output build/rxdsp/mend/rxdsp.def"
command = "make -o build/rxdsp/mend/rxdsp.def reset-x-layout LAYOUT=build/rxdsp/mend/rxdsp.def SPEF=build/rxdsp/mend/spef/%CORNER%.spef CHECK_DIR=build/rxdsp/mend/checks"
says = "RESET X FAIL"
needs = ["build/rxdsp/mend/rxdsp.def"]

[[fault]]
name = "swapped_gate"
build = "python3 tests/faults/damage.py swap-gate build/rxdsp/mend/rxdsp.def"
command = "make -o build/rxdsp/mend/rxdsp.def equivalence-layout LAYOUT=build/rxdsp/mend/rxdsp.def SPEF=build/rxdsp/mend/spef/%CORNER%.spef CHECK_DIR=build/rxdsp/mend/checks"
says = "equivalence-layout: FAILED"
needs = ["build/rxdsp/mend/rxdsp.def", "build/rxdsp/synth/stages/*", "build/grade/lib/*.lib"]

[[fault]]
name = "gate_open_on_any_write"
patch = "tests/faults/gate_open_on_any_write.patch"
command = "make gate-activity"
says = "BENCH FAIL"

[[fault]]
name = "trunk_on_met3"
build = "python3 tests/faults/damage.py trunk-on-met3 build/rxdsp/mend/rxdsp.def"
command = "make -o build/rxdsp/mend/rxdsp.def grade-trunk LAYOUT=build/rxdsp/mend/rxdsp.def CHECK_DIR=build/rxdsp/mend/checks"
says = "CLOCK TRUNK: FAIL"
needs = ["build/rxdsp/mend/rxdsp.def", "build/grade/lib/*.lib", "build/grade/lef/*.lef"]

[[fault]]
name = "narrow_trunk"
build = "python3 tests/faults/damage.py narrow-trunk build/rxdsp/mend/rxdsp.def"
command = "make -o build/rxdsp/mend/rxdsp.def grade-trunk LAYOUT=build/rxdsp/mend/rxdsp.def CHECK_DIR=build/rxdsp/mend/checks"
says = "CLOCK TRUNK: FAIL"
needs = ["build/rxdsp/mend/rxdsp.def", "build/grade/lib/*.lib", "build/grade/lef/*.lef"]
