#!/usr/bin/env python3
# Usage: patch_blockers.py DEF VICTIMS TRUNK REPORT LEF..
import re
import sys

# The ECO's new cells stand where fill stood, and signal wire was routed across the fill. A net with
# wire or vias on li1 or met1 over a cell shuts its pins in. The nets over a cell that the stage placed,
# or over a flop whose scan input moved (the stage's report names both), are routed again with the
# changed nets. Trunk nets are never routed again: one over such a cell stops the stage.
def_path, victims_path, trunk_path, report_path = sys.argv[1:5]
lefs = sys.argv[5:]
LAYERS = ("li1", "met1")
VIAS = re.compile(r'^(L1M1|M1M2)_')
HALO = 300  # nm around a wire's centre line and a cell's box
BUCKET = 10000

with open(def_path) as channel:
    text = channel.read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
scale = 1000 / units

# CELLS
with open(report_path) as channel:
    report = channel.read()
moved = set(re.findall(r'^scan: (\S+)/SCD', report, re.M)) | set(re.findall(r'^placed: (\S+)', report, re.M))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for found in re.finditer(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', components, re.M):
    name, master, x, y, orient = found.groups()
    if name in moved:
        cells.append((name, master, int(x) * scale, int(y) * scale))

widths = {}
for lef in lefs:
    with open(lef) as channel:
        macro = None
        for line in channel:
            found = re.match(r'\s*MACRO\s+(\S+)', line)
            if found:
                macro = found.group(1)
            found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if found and macro:
                widths[macro] = (float(found.group(1)) * 1000, float(found.group(2)) * 1000)

grid = {}
for name, master, x, y in cells:
    width, height = widths[master]
    box = (x - HALO, y - HALO, x + width + HALO, y + height + HALO, name)
    for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            grid.setdefault((i, j), []).append(box)


def covered(x0, y0, x1, y1):
    found = set()
    for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
        for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
            for box in grid.get((i, j), ()):
                if x1 > box[0] and x0 < box[2] and y1 > box[1] and y0 < box[3]:
                    found.add(box[4])
    return found


# SIGNAL WIRES
nets = text[text.index("\nNETS"):text.index("END NETS")]
blockers = set()
for statement in nets.split(";"):
    found = re.match(r'\s*-\s+(\S+)', statement)
    if not found or "ROUTED" not in statement:
        continue
    name = found.group(1)
    under = set()
    for path in re.split(r'\+\s*ROUTED|\bNEW\b', statement)[1:]:
        tokens = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\S+)', path)
        layer = tokens[0][2] if tokens and tokens[0][2] else None
        points = []
        last = None
        for x, y, word in tokens[1:]:
            if word:
                if VIAS.match(word) and last:
                    under |= covered(last[0] - HALO, last[1] - HALO, last[0] + HALO, last[1] + HALO)
                continue
            x = last[0] if x == "*" else int(x) * scale
            y = last[1] if y == "*" else int(y) * scale
            last = (x, y)
            points.append(last)
        if layer in LAYERS:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                under |= covered(min(x0, x1) - HALO, min(y0, y1) - HALO, max(x0, x1) + HALO, max(y0, y1) + HALO)
            if len(points) == 1:
                under |= covered(points[0][0] - HALO, points[0][1] - HALO, points[0][0] + HALO, points[0][1] + HALO)
    if under:
        blockers.add(name)

# The DEF escapes brackets as the database does.
with open(trunk_path) as channel:
    trunk = {line.strip() for line in channel if line.strip()}
with open(victims_path) as channel:
    victims = {line.strip() for line in channel if line.strip()}
held = sorted(name for name in blockers if name in trunk)
if held:
    sys.exit(f"trunk nets over new cells: {', '.join(held)}")
added = sorted(name for name in blockers if "{" + name + "}" not in victims and name not in victims)
with open(victims_path, "a") as channel:
    for name in added:
        channel.write(("{" + name + "}" if "\\" in name else name) + "\n")
print(f"{len(cells)} new or rewired cells, {len(blockers)} nets with li1 or met1 wire over them, {len(added)} added to the nets to route")
