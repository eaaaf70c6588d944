import re
import sys

# Usage: python3 checks/merge_gate_copies.py NETLIST.v OUT.v
#
# The designed clock tree copies each clock gate so that every copy drives a small group of its
# registers (flow/cts_designed.tcl: NAME_copyN beside NAME). For the equivalence proof, which pairs
# registers and clock gates, each copy is folded back into its original gate in a copy of the
# netlist: its loads move to the original's output and the copy is removed.
#
# Folding is sound only when the copy computes the same gated clock as the original. The script
# proves that structurally before it folds: for each of GATE, SCE and CLK, the copy's net and the
# original's net must lead back through buffers and inverters to the same net with the same number
# of inversions. A copy that fails this, a copy without its original, or a netlist that can't be
# read stops the script with an error, and the proof does not run.

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s|dlybuf4s\d+s)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
COPY = re.compile(r"^(.*)_copy\d+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|[^()\s]*)\s*\)")


def name(identifier):
    """An identifier without its escape, so that instance names compare."""
    return identifier[1:] if identifier.startswith("\\") else identifier


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gate_copies.py NETLIST.v OUT.v")
    with open(sys.argv[1]) as channel:
        text = channel.read()
    module = re.search(r"\bmodule\b.*?;", text, re.S)
    end = text.rfind("endmodule")
    if module is None or end < 0:
        sys.exit(f"{sys.argv[1]}: no module")
    head, body, tail = text[:module.end()], text[module.end():end], text[end:]

    # STATEMENTS
    statements = body.split(";")
    instances = {}
    for index, statement in enumerate(statements):
        stripped = statement.strip()
        if not stripped or re.match(r"(wire|input|output|inout|assign|reg)\b", stripped):
            continue
        match = INSTANCE.match(statement)
        if match is None:
            sys.exit(f"{sys.argv[1]}: statement not read: {stripped[:120]}")
        cell, instance, connections = match.groups()
        pins = dict(CONNECTION.findall(connections))
        if not pins and connections.strip():
            sys.exit(f"{sys.argv[1]}: connections of {instance} not read")
        instances[name(instance)] = (index, cell, {pin: net.strip() for pin, net in pins.items()})

    # DRIVERS
    # Each output of a buffer or an inverter, with its input and whether it inverts.
    drivers = {}
    for cell_name, (_, cell, pins) in instances.items():
        if BUFFER.match(cell):
            drivers[pins.get("X")] = (pins.get("A"), 0)
        elif INVERTER.match(cell):
            drivers[pins.get("Y")] = (pins.get("A"), 1)

    def root(net):
        inversions = 0
        seen = set()
        while net in drivers:
            if net in seen:
                sys.exit(f"loop of buffers and inverters at {net}")
            seen.add(net)
            net, inverts = drivers[net]
            inversions ^= inverts
        return net, inversions

    # FOLDING
    renames = {}
    removed = set()
    for cell_name, (index, cell, pins) in instances.items():
        copy = COPY.match(cell_name)
        if not GATE_CELL.match(cell) or copy is None:
            continue
        original = instances.get(copy.group(1))
        if original is None or not GATE_CELL.match(original[1]):
            sys.exit(f"clock gate copy {cell_name} has no original gate {copy.group(1)}")
        for pin in ("GATE", "SCE", "CLK"):
            mine, theirs = root(pins.get(pin)), root(original[2].get(pin))
            if mine != theirs:
                sys.exit(f"clock gate copy {cell_name}: {pin} comes from {mine[0]} with {mine[1]} inversions, "
                         f"the original's from {theirs[0]} with {theirs[1]}")
        renames[pins["GCLK"]] = original[2]["GCLK"]
        removed.add(index)

    def rename(match):
        pin, net = match.group(1), match.group(2).strip()
        return f".{pin}({renames.get(net, net)} )" if net in renames else match.group(0)

    out = []
    for index, statement in enumerate(statements):
        if index in removed:
            continue
        out.append(CONNECTION.sub(rename, statement) if renames else statement)
    with open(sys.argv[2], "w") as channel:
        channel.write(head + ";".join(out) + tail)
    print(f"clock gate copies folded into their originals: {len(removed)}")


main()
