#!/usr/bin/env python3
"""Deliberate test bugs: damage a copy of a built layout so that an own check must fail.

Sign-off plants each fault in a copy of the project and its build (the [[fault]] entries of
signoff/rxdsp.toml), and then runs the own check, which must pass on a clean copy and fail on the
damaged one. Every edit is made in place on the DEF that the check reads, by a relative path.

    damage.py macro-off-grid DEF      raise one SRAM by 1.0 um, off the 6.9 um grid and the core edge
    damage.py weak-data-drivers DEF   every buf_6 to buf_16 becomes a buf_1
    damage.py weak-clock-tree DEF     every clock buffer and inverter becomes the smallest of its kind
    damage.py cut-scan-enable DEF     one scan flop's scan enable pin is taken off its net
    damage.py unreset-output DEF      the flop behind an output loses its clock and its reset
    damage.py swap-gate DEF           one nand2 becomes a nor2
    damage.py trunk-on-met3 DEF       the longest met4 or met5 run of a clock trunk net moves to met3
    damage.py narrow-trunk DEF        the longest met4 or met5 run of a clock trunk net drops to default width
"""
import re
import sys

SRAM = re.compile(r"^(\s*-\s+\S+\s+sky130_sram_\S+\s.*\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$")
TREE_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|buf|inv|sdlclkp|dlclkp|diode)_\d+")
TRUNK_RUN = re.compile(r"^(\s*(?:\+\s+ROUTED|NEW)\s+)(met4|met5)(\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*;?\s*)$")


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def units(lines):
    for line in lines:
        found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if found:
            return int(found.group(1))
    raise SystemExit("damage: no UNITS line in the DEF")


def section(lines, name):
    """Index range of a DEF section's body."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"\s*{name}\s+\d+", line)), None)
    end = next((i for i, line in enumerate(lines) if re.match(rf"\s*END\s+{name}\b", line)), None)
    if start is None or end is None:
        raise SystemExit(f"damage: no {name} section in the DEF")
    return start + 1, end


def components(lines):
    """Instance name to (line index, master)."""
    first, last = section(lines, "COMPONENTS")
    found = {}
    for index in range(first, last):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", lines[index])
        if match:
            found[match.group(1)] = (index, match.group(2))
    return found


def nets(lines):
    """Net name to the index range of its statement, and its connections as (instance, pin)."""
    first, last = section(lines, "NETS")
    result = {}
    index = first
    while index < last:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            index += 1
            continue
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        text = " ".join(lines[start:index + 1])
        text = text.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        result[match.group(1)] = (start, index, pins)
        index += 1
    return result


def remove_pin(lines, net_range, instance, pin):
    start, end, _ = net_range
    pattern = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")
    for index in range(start, end + 1):
        if pattern.search(lines[index]):
            lines[index] = pattern.sub("", lines[index], count=1)
            return
    raise SystemExit(f"damage: ( {instance} {pin} ) not found")


def set_master(lines, cells, instance, master):
    index, old = cells[instance]
    lines[index] = lines[index].replace(f" {old} ", f" {master} ", 1)


def macro_off_grid(lines):
    step = units(lines)
    first, last = section(lines, "COMPONENTS")
    for index in range(first, last):
        match = SRAM.match(lines[index])
        if match:
            y = int(match.group(3)) + step
            lines[index] = f"{match.group(1)}{match.group(2)} {y}{match.group(4)}"
            return f"raised {lines[index].split()[1]} by 1.0 um"
    raise SystemExit("damage: no SRAM in the DEF")


def retype(lines, pattern, replacement):
    cells = components(lines)
    count = 0
    for instance, (_, master) in cells.items():
        found = re.fullmatch(pattern, master)
        if found:
            set_master(lines, cells, instance, found.expand(replacement))
            count += 1
    if not count:
        raise SystemExit(f"damage: no cell matches {pattern}")
    return f"{count} cells matching {pattern} made the smallest of their kind"


BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+")


def cut_scan_enable(lines):
    # The chain stays whole, so its trace still reads; the flop's select is left floating. A flop
    # whose functional input and scan input come from the same net through buffers (a pipeline
    # register stitched behind its source) shifts the same with any select, so that fault could not
    # be seen by any shift test: such flops are passed over.
    cells = components(lines)
    all_nets = nets(lines)
    net_of = {}
    for name, net in all_nets.items():
        for instance, pin in net[2]:
            net_of[(instance, pin)] = name
    buffer_input = {}
    for name, net in all_nets.items():
        for instance, pin in net[2]:
            if pin == "X" and BUFFER.fullmatch(cells.get(instance, (0, ""))[1]):
                buffer_input[name] = net_of.get((instance, "A"))

    def source(net):
        seen = set()
        while net in buffer_input and net not in seen:
            seen.add(net)
            net = buffer_input[net]
        return net

    for name, net in all_nets.items():
        for instance, pin in net[2]:
            if pin == "SCE" and cells.get(instance, (0, ""))[1].startswith("sky130_fd_sc_hd__sdf"):
                data, scan = net_of.get((instance, "D")), net_of.get((instance, "SCD"))
                if data is None or scan is None or source(data) == source(scan):
                    continue
                remove_pin(lines, net, instance, pin)
                return f"took {instance}/SCE off net {name}"
    raise SystemExit("damage: no scan enable pin in the DEF whose flop has distinct data and scan inputs")


def unreset_output(lines):
    cells = components(lines)
    all_nets = nets(lines)
    by_pin = {}
    for name, net in all_nets.items():
        for instance, pin in net[2]:
            by_pin[(instance, pin)] = name
    for name, net in all_nets.items():
        if not any(instance == "PIN" and not pin.startswith("scan") for instance, pin in net[2]):
            continue
        current = name
        for _ in range(4):
            drivers = [(i, p) for i, p in all_nets[current][2]
                       if i != "PIN" and p in ("Q", "X", "Y")]
            if len(drivers) != 1:
                break
            instance, pin = drivers[0]
            master = cells[instance][1]
            if re.match(r"sky130_fd_sc_hd__s?df[rb]", master) and pin == "Q":
                for cut in ("CLK", "RESET_B"):
                    remove_pin(lines, all_nets[by_pin[(instance, cut)]], instance, cut)
                return f"took the clock and reset off {instance}, which drives port net {name}"
            if re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)", master) and (instance, "A") in by_pin:
                current = by_pin[(instance, "A")]
                continue
            break
    raise SystemExit("damage: no output port behind a reset flop")


def swap_gate(lines):
    cells = components(lines)
    for instance, (_, master) in sorted(cells.items()):
        found = re.fullmatch(r"sky130_fd_sc_hd__nand2_(\d)", master)
        if found:
            set_master(lines, cells, instance, f"sky130_fd_sc_hd__nor2_{found.group(1)}")
            return f"{instance} changed from {master} to nor2"
    raise SystemExit("damage: no nand2 in the DEF")


def longest_trunk_run(lines):
    """Line index, net and length in DEF units of the longest met4 or met5 run at the rule's width on a
    trunk net: a net under the clock-trunk rule whose pins all lie on clock tree cells, diodes or ports."""
    cells = components(lines)
    best = None
    for name, (start, end, pins) in nets(lines).items():
        if "NONDEFAULTRULE" not in " ".join(lines[start:end + 1]):
            continue
        if not all(instance == "PIN" or TREE_CELL.fullmatch(cells.get(instance, (0, ""))[1]) for instance, _ in pins):
            continue
        for index in range(start, end + 1):
            run = TRUNK_RUN.match(lines[index])
            if not run:
                continue
            x0, y0, x1, y1 = run.group(4, 5, 6, 7)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
            if best is None or length > best[2]:
                best = (index, name, length)
    if best is None:
        raise SystemExit("damage: no met4 or met5 run at the rule's width on a clock trunk net")
    return best


def trunk_on_met3(lines):
    index, name, length = longest_trunk_run(lines)
    run = TRUNK_RUN.match(lines[index])
    lines[index] = f"{run.group(1)}met3{run.group(3)}"
    return f"moved {length / units(lines):.1f} um of trunk net {name} from {run.group(2)} to met3"


def narrow_trunk(lines):
    # TAPER gives the run the layer's default width instead of the rule's.
    index, name, length = longest_trunk_run(lines)
    run = TRUNK_RUN.match(lines[index])
    lines[index] = f"{run.group(1)}{run.group(2)} TAPER{run.group(3)}"
    return f"narrowed {length / units(lines):.1f} um of trunk net {name} on {run.group(2)} to default width"


ACTIONS = {
    "macro-off-grid": macro_off_grid,
    "weak-data-drivers": lambda lines: retype(lines, r"sky130_fd_sc_hd__buf_(6|8|12|16)", "sky130_fd_sc_hd__buf_1"),
    "weak-clock-tree": lambda lines: retype(lines, r"sky130_fd_sc_hd__clk(buf|inv)_(4|8|16)", r"sky130_fd_sc_hd__clk\1_1"),
    "cut-scan-enable": cut_scan_enable,
    "unreset-output": unreset_output,
    "swap-gate": swap_gate,
    "trunk-on-met3": trunk_on_met3,
    "narrow-trunk": narrow_trunk,
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ACTIONS:
        raise SystemExit(__doc__)
    lines = read(sys.argv[2])
    said = ACTIONS[sys.argv[1]](lines)
    write(sys.argv[2], lines)
    print(f"deliberate test bug: {said} in {sys.argv[2]}")


if __name__ == "__main__":
    main()
