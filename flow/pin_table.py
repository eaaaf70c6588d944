import re
import sys
from collections import defaultdict

# Usage: python3 flow/pin_table.py DEF > TABLE.rst
EDGE_ORDER = ["west", "south", "east", "north"]


def read_pins(path):
    with open(path) as channel:
        text = channel.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"DIRECTION (\w+)", entry).group(1).lower()
        use = re.search(r"USE (\w+)", entry).group(1).lower()
        for port in re.finditer(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                                r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", entry):
            layer = port.group(1)
            x0, y0, x1, y1, x, y = (int(value) / scale for value in port.groups()[1:])
            pins.append(dict(name=name, direction=direction, use=use, layer=layer,
                             box=(x + x0, y + y0, x + x1, y + y1)))
    return die, pins


# A pin that touches no edge stands on the supply ring, which only the north and south edges carry.
def edge_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
    nearest = min(distances, key=distances.get)
    if distances[nearest] > 0:
        nearest = "south" if box[1] + box[3] < die[1] + die[3] else "north"
    return nearest, distances


def position(box, edge):
    if edge in ("west", "east"):
        return (box[1] + box[3]) / 2
    return (box[0] + box[2]) / 2


def size(box):
    return f"{box[2] - box[0]:g} x {box[3] - box[1]:g}"


def bus_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_list(bits):
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def rows(die, pins):
    groups = defaultdict(list)
    for pin in pins:
        edge, distances = edge_of(pin["box"], die)
        base, bit = bus_of(pin["name"])
        groups[(edge, base, pin["layer"], pin["direction"])].append(
            (position(pin["box"], edge), bit, pin, distances[edge]))
    table = []
    for (edge, base, layer, direction), members in groups.items():
        members.sort(key=lambda member: member[0])
        first, last = members[0], members[-1]
        if members[0][2]["use"] in ("power", "ground"):
            label = f"{base} ({len(members)} pins)"
            inset = max(member[3] for member in members)
            where = f"{first[0]:.2f} to {last[0]:.2f}, pitch {members[1][0] - first[0]:.2f}"
            if inset > 0:
                where += f", {inset:.2f} inside the edge"
        elif first[1] is None or len(members) == 1:
            label = base if first[1] is None else f"{base}[{first[1]}]"
            where = f"{first[0]:.2f}"
        else:
            bits = [member[1] for member in members]
            label = f"{base}[{bit_list(bits)}]"
            in_order = [member[1] for member in members]
            where = f"{first[0]:.2f} to {last[0]:.2f}"
            if in_order == sorted(in_order) or in_order == sorted(in_order, reverse=True):
                where += f", bit {in_order[0]} first"
            else:
                where += ", bits interleaved with other ports"
        sizes = sorted({size(member[2]["box"]) for member in members})
        table.append((EDGE_ORDER.index(edge), first[0], edge, label, direction, layer,
                      ", ".join(sizes), where))
    table.sort()
    return table


def main():
    die, pins = read_pins(sys.argv[1])
    if not pins:
        sys.exit(f"no pins in {sys.argv[1]}")
    print(f".. Written by flow/pin_table.py from {sys.argv[1]}.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - edge")
    print("     - port")
    print("     - direction")
    print("     - layer")
    print("     - pin (um)")
    print("     - position along the edge (um)")
    for _, _, edge, label, direction, layer, sizes, where in rows(die, pins):
        print(f"   * - {edge}")
        print(f"     - ``{label}``")
        print(f"     - {direction}")
        print(f"     - {layer}")
        print(f"     - {sizes}")
        print(f"     - {where}")


if __name__ == "__main__":
    main()
