#!/usr/bin/env python3
"""Draw the units' cells and the symbol clock tree of a placed or routed DEF as a PNG."""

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
TRUNK = (235, 235, 235)
TREE_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf4s\d+|sdlclkp)_")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        name, master, x, y = match.groups()
        components[name] = (master, int(x), int(y))
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";"):
        header = re.match(r"\s*- (\S+)", block)
        if not header:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        nets[header.group(1)] = pins
    return units, die, components, nets


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 720
    units, die, components, nets = read_def(def_path)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def point(x, y):
        return int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)

    def fill(x0, y0, x1, y1, color):
        for row in range(max(0, y1), min(height, y0 + 1)):
            for column in range(max(0, x0), min(width, x1 + 1)):
                pixels[row][column] = color

    def line(a, b, color):
        (x0, y0), (x1, y1) = a, b
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for i in range(steps + 1):
            x = x0 + (x1 - x0) * i // steps
            y = y0 + (y1 - y0) * i // steps
            if 0 <= x < width and 0 <= y < height:
                pixels[y][x] = color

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

    # CLOCK TREE
    # Every net driven by a tree cell or the clock pin and loading tree cells, drawn from its driver to
    # each load.
    for net, pins in nets.items():
        loads = [c for c, p in pins if c in components and TREE_CELL.match(components[c][0]) and p in ("A", "CLK")]
        drivers = [c for c, p in pins if c in components and TREE_CELL.match(components[c][0]) and p in ("X", "Y", "GCLK")]
        port = any(c == "PIN" and p == "clk_sym" for c, p in pins)
        if not loads or not (drivers or port):
            continue
        if drivers:
            source = point(*components[drivers[0]][1:])
        else:
            source = point(die[0], die[1] + int(99.5 * units))
        for load in loads:
            line(source, point(*components[load][1:]), TRUNK)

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
