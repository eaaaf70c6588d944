#!/usr/bin/env python3
"""Draw the units' cells and the routed clock trunk of a routed DEF as a PNG."""

import re
import struct
import sys
import zlib

UNITS = [
    ("u_ffe", (230, 159, 0)),
    ("u_dense", (86, 180, 233)),
    ("u_window", (0, 158, 115)),
    ("u_detector", (240, 228, 66)),
    ("u_traceback", (0, 114, 178)),
    ("u_adapt", (213, 94, 0)),
    ("u_regs", (204, 121, 167)),
]
OTHER = (48, 48, 54)
MACRO = (60, 60, 70)
BACKGROUND = (20, 20, 24)
TRUNK_LAYERS = [("met4", (255, 150, 255)), ("met5", (255, 255, 255))]
TREE_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf4s\d+|sdlclkp)_")
TREE_INPUT = {"A", "CLK"}
TREE_OUTPUT = {"X", "Y", "GCLK"}
REGISTER_CLOCK = {"CLK", "CLK_N", "GATE", "GATE_N"}
SRAM_CLOCK = re.compile(r"clk\d*$")

# The DEF gives only the non-default widths; these are the technology LEF's defaults.
DEFAULT_WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        name, master, x, y = match.groups()
        components[name] = (master, int(x), int(y))

    rules = {}
    if "\nNONDEFAULTRULES" in text:
        section = text[text.index("\nNONDEFAULTRULES"):text.index("END NONDEFAULTRULES")]
        for block in section.split(";")[1:]:
            name = re.match(r"\s*- (\S+)", block)
            if name:
                rules[name.group(1)] = {
                    layer: (int(wire_width), int(extension) if extension else None)
                    for layer, wire_width, extension in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?:[^+]*?WIREEXT (\d+))?", block)
                }
    vias = {}
    if "\nVIAS" in text:
        section = text[text.index("\nVIAS"):text.index("END VIAS")]
        for block in section.split(";")[1:]:
            name = re.match(r"\s*- (\S+)", block)
            layers = re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", block)
            layers = layers[0] if layers else [layer for layer in dict.fromkeys(re.findall(r"\+ RECT (\S+)", block)) if layer in DEFAULT_WIDTH]
            if name and len(layers) == 2:
                vias[name.group(1)] = tuple(layers)

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";"):
        header = re.match(r"\s*- (\S+)", block)
        if not header:
            continue
        parts = re.split(r"\s(?=\+\s)", block, maxsplit=1)
        pins = re.findall(r"\( (\S+) (\S+) \)", parts[0])
        nets[header.group(1)] = (pins, parts[1] if len(parts) > 1 else "")
    return units, die, components, rules, vias, nets


def trunk_nets(components, nets):
    def master(cell):
        return components[cell][0] if cell in components else ""

    def register_clock(cell, pin):
        name = master(cell)
        if name.startswith("sky130_sram"):
            return bool(SRAM_CLOCK.match(pin))
        return pin in REGISTER_CLOCK and name.startswith("sky130_fd_sc_hd__") and not TREE_CELL.match(name)

    # CONNECTIONS
    input_net = {}
    output_net = {}
    driver = {}
    tree_loads = {}
    leaves = set()
    for net, (pins, _) in nets.items():
        for cell, pin in pins:
            if TREE_CELL.match(master(cell)):
                if pin in TREE_OUTPUT:
                    output_net[cell] = net
                    driver[net] = cell
                elif pin in TREE_INPUT:
                    input_net[cell] = net
                    tree_loads.setdefault(net, []).append(cell)
            elif register_clock(cell, pin):
                leaves.add(net)

    # ROOTS
    # Clock buffer and inverter masters also serve as data buffers, so the tree is traced up from the
    # register clock pins instead of being taken from the masters.
    roots = set()
    for net in leaves:
        seen = set()
        while net in driver and driver[net] in input_net and net not in seen:
            seen.add(net)
            net = input_net[driver[net]]
        roots.add(net)

    # TREE
    tree = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net not in tree:
            tree.add(net)
            pending.extend(output_net[cell] for cell in tree_loads.get(net, []) if cell in output_net)
    return {net for net in tree - leaves if net in driver or any(cell == "PIN" for cell, _ in nets[net][0])}


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r"(L1|M\d)M(\d)_PR", name)
    if not match:
        return ()
    lower = "li1" if match.group(1) == "L1" else "met" + match.group(1)[1]
    return lower, "met" + match.group(2)


def wire_shapes(wiring, rules, vias):
    """Yield (layer, kind, x0, y0, x1, y1) for the wires and patches of a net's regular wiring."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", wiring)
    rule = rule.group(1) if rule else None
    tokens = re.sub(r"([()])", r" \1 ", wiring).split()
    index = 0

    def take(count):
        nonlocal index
        values = tokens[index:index + count]
        index += count
        return values

    def group():
        values = []
        take(1)
        while tokens[index] != ")":
            values += take(1)
        take(1)
        return values

    routing = False
    while index < len(tokens):
        token = take(1)[0]

        # Statement heads
        if token == "+":
            routing = tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            take(1)
            if not routing:
                continue
        elif not (routing and token == "NEW"):
            continue
        layer = take(1)[0]
        taper = None
        explicit = None
        current = None
        virtual = False
        while index < len(tokens) and tokens[index] not in ("+", "NEW"):
            token = tokens[index]
            if token == "TAPER":
                taper = ""
                take(1)
            elif token == "TAPERRULE":
                taper = take(2)[1]
            elif token in ("STYLE", "MASK"):
                take(2)
            elif token == "VIRTUAL":
                take(1)
                virtual = True
            elif token in ORIENTS:
                take(1)
            elif re.fullmatch(r"\d+", token):
                explicit = int(take(1)[0])

            # Widths follow the net's rule unless the statement tapers to the default or another rule.
            elif token == "(":
                values = group()
                x = current[0] if values[0] == "*" else int(values[0])
                y = current[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if current and not virtual:
                    used = rule if taper is None else taper
                    wire_width, default_extension = rules.get(used, {}).get(layer, (DEFAULT_WIDTH.get(layer, 0), None))
                    wire_width = explicit or wire_width
                    if default_extension is None:
                        default_extension = wire_width // 2
                    start = current[2] if current[2] is not None else default_extension
                    end = extension if extension is not None else default_extension
                    (x0, y0, e0), (x1, y1, e1) = sorted([(current[0], current[1], start), (x, y, end)])
                    half = wire_width / 2
                    if y0 == y1:
                        yield layer, "wire", x0 - e0, y0 - half, x1 + e1, y0 + half
                    elif x0 == x1:
                        yield layer, "wire", x0 - half, y0 - e0, x0 + half, y1 + e1
                current = (x, y, extension)
                virtual = False
            elif token == "RECT":
                take(1)
                dx0, dy0, dx1, dy1 = (int(value) for value in group())
                yield layer, "patch", current[0] + dx0, current[1] + dy0, current[0] + dx1, current[1] + dy1

            # A via moves the path to its other layer, at the net's own rule.
            else:
                pair = via_layers(take(1)[0], vias)
                if layer in pair:
                    layer = pair[1 - pair.index(layer)]
                    taper = None
                    explicit = None


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 720
    units, die, components, rules, vias, nets = read_def(def_path)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def point(x, y):
        return int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)

    def fill(x0, y0, x1, y1, color):
        for row in range(max(0, y1), min(height, y0 + 1)):
            for column in range(max(0, x0), min(width, x1 + 1)):
                pixels[row][column] = color

    # CELLS
    # Flat synthesis names only the registers after their unit, so the units show by their registers,
    # drawn over the unnamed logic.
    named = []
    for name, (master, x, y) in components.items():
        if master.startswith("sky130_sram"):
            continue
        if re.match(r"sky130_fd_sc_hd__(tapvpwrvgnd|decap|fill)", master):
            continue
        px, py = point(x, y)
        for prefix, unit_color in UNITS:
            if name.startswith(prefix):
                named.append((px, py, unit_color))
                break
        else:
            if 0 <= px < width and 0 <= py < height:
                pixels[py][px] = OTHER
    for px, py, color in named:
        fill(px, py + 1, px + 1, py, color)

    # MACROS
    for name, (master, x, y) in components.items():
        if master.startswith("sky130_sram"):
            size = (479.78, 397.5) if "32x256" in master else (455.24, 446.25)
            x0, y0 = point(x, y)
            x1, y1 = point(x + size[0] * units, y + size[1] * units)
            fill(x0, y0, x1, y1, MACRO)

    # CLOCK TRUNK
    # Wires narrower than a pixel are drawn one pixel wide; met5 goes on top of met4.
    def span(low, high, origin):
        a, b = (low - origin) * scale, (high - origin) * scale
        if b - a < 1:
            middle = int((a + b) / 2)
            return middle, middle + 1
        return round(a), round(b)

    trunk = trunk_nets(components, nets)
    shapes = {layer: [] for layer, _ in TRUNK_LAYERS}
    for net in trunk:
        for layer, kind, x0, y0, x1, y1 in wire_shapes(nets[net][1], rules, vias):
            if layer in shapes:
                shapes[layer].append((kind, x0, y0, x1, y1))
    for layer, color in TRUNK_LAYERS:
        for kind, x0, y0, x1, y1 in shapes[layer]:
            c0, c1 = span(x0, x1, die[0])
            v0, v1 = span(y0, y1, die[1])
            c0, c1 = max(0, c0), min(width, c1)
            for row in range(max(0, height - v1), min(height, height - v0)):
                pixels[row][c0:c1] = [color] * max(0, c1 - c0)
    counts = ", ".join(f"{sum(kind == 'wire' for kind, *_ in shapes[layer])} {layer}" for layer, _ in TRUNK_LAYERS)
    print(f"{len(trunk)} clock trunk nets, wire segments {counts}")

    raw = b"".join(b"\x00" + b"".join(struct.pack("BBB", *pixel) for pixel in row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(png_path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
