import hashlib
import os
import subprocess
import sys

# Usage: python3 flow/handoff_readme.py HANDOFF_FOLDER DATABASE
folder, database = sys.argv[1:3]

CONTENTS = [
    ("rxdsp.gds", "layout, merged with the nine SRAM layouts"),
    ("rxdsp.def", "routed layout"),
    ("rxdsp.lef", "abstract: size, pins, supply pins on met5, obstructions"),
    ("rxdsp.v", "netlist without supply connections, fill, taps and end caps"),
    ("rxdsp_pg.v", "netlist with supply connections, taps and end caps, without fill"),
    ("lib/rxdsp_ss_100C_1v60.lib", "timing view at the slow corner"),
    ("lib/rxdsp_tt_025C_1v80.lib", "timing view at the typical corner"),
    ("lib/rxdsp_ff_n40C_1v95.lib", "timing view at the fast corner"),
    ("spef/rxdsp_ss_100C_1v60.spef", "parasitics, maximum extraction rules"),
    ("spef/rxdsp_tt_025C_1v80.spef", "parasitics, nominal extraction rules"),
    ("spef/rxdsp_ff_n40C_1v95.spef", "parasitics, minimum extraction rules"),
]
for mode, purpose in (("func", "functional mode"), ("shift", "scan shift mode")):
    for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
        CONTENTS.append((f"sdc/rxdsp_{mode}_{corner}.sdc", f"constraints, {purpose}, derates of {corner}"))
CONTENTS += [
    ("pins.rst", "pin table by edge, written from rxdsp.def"),
    ("grade/grade_setup.tcl", "grade set-up: Liberty and SRAM LEF copies, derates, clock-trunk rule"),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                        capture_output=True, text=True, check=True).stdout.strip()

lines = [
    "RXDSP HAND-OFF",
    "",
    f"Written by make handoff at commit {commit} from the routed database",
    f"{os.path.basename(database)} (sha256 {digest(database)}).",
    "doc/integration.rst of that commit describes the block, its clocks,",
    "resets, scan and supply, the figures of the sign-off run, and what is",
    "signed off and what is still listed as pending.",
    "",
    "FILES",
    "",
]
missing = []
for name, purpose in CONTENTS:
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        missing.append(name)
        continue
    lines.append(f"{name:32s} {os.path.getsize(path):>11,d} bytes  {purpose}")
    lines.append(f"{'':32s} sha256 {digest(path)}")
if missing:
    sys.exit("missing from the hand-off: " + ", ".join(missing))

lines += [
    "",
    "TIMING",
    "",
    "The timing views and SDC files carry the grade: an 8% aging derate on",
    "top of 5% OCV, SRAMs at 10% OCV and aging on their typical-only view.",
    "The setup and hold checks of the views include these derates. Their",
    "delay arcs (clock to output, clock tree paths) do not, and must be",
    "derated at the top by the design-wide set_timing_derate -cell_delay",
    "values that the SDC of the same corner sets.",
    "",
    "There is one SDC for each mode and corner because the derates and the",
    "reference register of the port budgets depend on the corner. The files",
    "need only the kit's sky130_fd_sc_hd and SRAM Liberty.",
    "",
    "GRADE SET-UP",
    "",
    "grade_setup.tcl writes the Liberty and LEF copies that the block was",
    "laid out and timed with. It needs tclsh, the sky130A kit in PDK_ROOT and",
    "the OpenROAD flow platforms in FLOW_HOME (for the technology LEF):",
    "",
    "    PDK_ROOT=/path/to/pdk FLOW_HOME=/path/to/flow tclsh grade_setup.tcl OUT",
    "",
    "OUT then holds lib/ (the three cell corners with every max_transition",
    "held to 0.75 ns, and the SRAMs' typical Liberty with the 0.04 ns address",
    "and mask limit raised to 0.75 ns), lef/ (the SRAM LEFs with an antenna",
    "gate area of 0.06 um2 on every input), rxdsp_grade.sdc (the derates and",
    "transition limits, which read the corner from the SIGNOFF_CORNER",
    "environment variable) and clock_ndr.tcl (the double-width clock-trunk",
    "rule on met4 and met5).",
]
with open(os.path.join(folder, "README"), "w") as channel:
    channel.write("\n".join(lines) + "\n")
