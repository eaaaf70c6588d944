import re
import sys
from collections import Counter

# Usage: python3 flow/added_cells.py SYNTH_NETLIST FINAL_DEF [STAGE_DEF..]
# Prints the cells of the final layout that synthesis did not make, by class, as a table in
# reStructuredText, with the count of each class in every stage DEF given.

# CLASSES
# The first rule that matches a cell's name or master decides its class.
CLASSES = [
    ("fill", r"^FILLER_", None),
    ("taps", r"^TAP_TAPCELL_ROW_", None),
    ("end caps", r"^PHY_EDGE_ROW_", None),
    ("setup repair, logic rebuilt", r"^remap\d+$", None),
    ("setup repair, buffers and inverters", r"^rebuffer\d+$", None),
    ("slew repair buffers", r"^load_slew\d+$", None),
    ("capacitance repair buffers", r"^max_cap\d+$", None),
    ("hold buffers", r"^hold\d+$", None),
    ("clock tree buffers and inverters", r"^(clkbuf_|clock_|trunk_split)", None),
    ("clock gate copies", r"_copy\d+$", r"__sdlclkp_"),
    ("scan lockup latches", r"^scan_lockup_", None),
    ("scan port and test-mode buffers", r"^(scan_in_buffer_|scan_out_.*_buffer$|test_mode_buffer$)", None),
    ("antenna diodes", r"^ANTENNA_", None),
    ("antenna repeaters and loads", r"^ant(buf|load)\d+$", None),
    ("tie cells", None, r"__conb_"),
    ("port buffers", r"^(input|output)\d+$", None),
]
NOT_COUNTED = {"fill", "taps", "end caps"}


def netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(sky130_\S+)\s+(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def def_cells(path):
    cells = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells[fields[1].replace("\\", "")] = fields[2]
    if not cells:
        sys.exit(f"{path}: no COMPONENTS section")
    return cells


def classify(name, master):
    for label, name_rule, master_rule in CLASSES:
        if name_rule and re.search(name_rule, name):
            return label
        if master_rule and re.search(master_rule, master):
            return label
    return "other"


def is_macro(master):
    return master.startswith("sky130_sram_")


def added(synthesized, placed):
    return Counter(classify(name, master) for name, master in placed.items() if name not in synthesized)


def row(cells):
    print("   * - " + cells[0])
    for cell in cells[1:]:
        print("     - " + cell)


# READ
synthesized = netlist_cells(sys.argv[1])
final_path = sys.argv[2]
stage_paths = sys.argv[3:] + [final_path]
stages = {path: def_cells(path) for path in stage_paths}
final = stages[final_path]
counts = {path: added(synthesized, cells) for path, cells in stages.items()}

# BALANCE
# Every stage's placed cells are the synthesized cells that it still holds and the cells added.
def balance(cells):
    kept = sum(1 for name, master in cells.items() if name in synthesized and not is_macro(master))
    placed = sum(1 for name, master in cells.items()
                 if not is_macro(master) and classify(name, master) not in NOT_COUNTED)
    return kept, placed


synth_count = sum(1 for master in synthesized.values() if not is_macro(master))
labels = [label for label, _, _ in CLASSES if label not in NOT_COUNTED] + ["other"]
for path, cells in stages.items():
    kept, placed = balance(cells)
    if kept + sum(counts[path][label] for label in labels) != placed:
        sys.exit(f"{path}: the counts do not balance")
    if counts[path]["other"]:
        others = [name for name in cells if name not in synthesized and classify(name, cells[name]) == "other"]
        print(f"{path}: {counts[path]['other']} cells of no class, such as {others[:5]}", file=sys.stderr)

# TABLE
print(".. list-table::")
print("   :header-rows: 1")
print()
row(["class"] + [path.split("/")[-1] for path in stage_paths])
row(["synthesized cells left"] + [f"{balance(stages[path])[0]:,}" for path in stage_paths])
for label in labels:
    if any(counts[path][label] for path in stage_paths):
        row([label] + [f"{counts[path][label]:,}" for path in stage_paths])
row(["added"] + [f"{sum(counts[path][label] for label in labels):,}" for path in stage_paths])
row(["placed cells"] + [f"{balance(stages[path])[1]:,}" for path in stage_paths])
for label in sorted(NOT_COUNTED):
    row([label] + [f"{counts[path][label]:,}" for path in stage_paths])
print()

# FINAL LAYOUT
removed = [name for name in synthesized if name not in final]
kept = [name for name in final if name in synthesized and not is_macro(final[name])]
remastered = [name for name in kept if synthesized[name] != final[name]]
swaps = sum(1 for name in remastered if "__sdf" in final[name] and "__sdf" not in synthesized[name])
gone = Counter("buffers and inverters" if re.search(r"__(clk)?(buf|inv)_", synthesized[name]) else "logic"
               for name in removed)
macros = sum(1 for master in final.values() if is_macro(master))
print(f"synthesized cells: {synth_count:,} besides the {macros} SRAMs")
print("gone from the final layout: " + ", ".join(f"{count:,} {label}" for label, count in gone.most_common()))
print(f"kept on another master: {swaps:,} flops swapped for scan flops, {len(remastered) - swaps:,} resized")
