import re
import sys
from bisect import bisect_right

# Usage: python3 flow/sram_slew.py SRAM_LIB CELL_LIB..
# The transition that each of the kit's strongest buffers and inverters gives into one SRAM address
# pin, by the cell's own tables at each corner, against the SRAM's limit on that pin.

# The load is the pin's capacitance and a short wire, 10 um of met2 at the platform's 0.136 fF/um.
# The input transitions are the tables' smallest and a moderate one.
WIRE_PF = 0.0014
INPUT_NS = [0.01, 0.10]
CELLS = ["sky130_fd_sc_hd__buf_16", "sky130_fd_sc_hd__clkbuf_16", "sky130_fd_sc_hd__inv_16",
         "sky130_fd_sc_hd__clkinv_16"]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]:-]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]|\\\n')


def parse(path):
    # A group is (name, arguments, attributes, children).
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1][2][name] = value.strip('"')
            position += 3
            while position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            end = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2].setdefault(name, arguments)
                if name in ("index_1", "index_2", "values"):
                    stack[-1][2][name] = arguments
                while position < len(tokens) and tokens[position] == ";":
                    position += 1
            continue
        position += 1
    return root


def children(group, name):
    return [child for child in group[3] if child[0] == name]


def numbers(items):
    return [float(value) for item in items for value in item.split(",") if value.strip()]


def indexes(table):
    # A table without its own indexes takes its template's.
    template = TEMPLATES[table[1][0]] if table[1] else table
    first = table[2].get("index_1", template[2].get("index_1"))
    second = table[2].get("index_2", template[2].get("index_2"))
    return numbers(first), numbers(second)


def lookup(table, slew, load):
    first, second = indexes(table)
    values = numbers(table[2]["values"])
    grid = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]

    def span(axis, value):
        index = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_share = span(first, slew)
    column, column_share = span(second, load)
    low = grid[row][column] * (1 - column_share) + grid[row][column + 1] * column_share
    high = grid[row + 1][column] * (1 - column_share) + grid[row + 1][column + 1] * column_share
    return low * (1 - row_share) + high * row_share


def transition(cell, slew, load):
    # The slower edge of the cell's arc into its output.
    pins = [pin for pin in children(cell, "pin") if pin[2].get("direction") == "output"]
    timing = children(pins[0], "timing")[0]
    return max(lookup(children(timing, edge)[0], slew, load) for edge in ("rise_transition", "fall_transition"))


# SRAM PIN
TEMPLATES = {}
sram = parse(sys.argv[1])
sram_cell = children(children(sram, "library")[0], "cell")[0]
address = [bus for bus in children(sram_cell, "bus") if bus[1][0] == "addr0"][0]
pin_load = float(address[2]["capacitance"])
limit = float(address[2]["max_transition"])
load = pin_load + WIRE_PF
print(f"{sram_cell[1][0]} addr0: {pin_load * 1000:.2f} fF, limit {limit} ns; load with the wire "
      f"{load * 1000:.2f} fF")

# CORNERS
print(f"{'corner':14} {'cell':28} " + " ".join(f"{slew:>5.2f} ns in" for slew in INPUT_NS))
for path in sys.argv[2:]:
    library = children(parse(path), "library")[0]
    corner = library[1][0].replace("sky130_fd_sc_hd__", "")
    TEMPLATES = {template[1][0]: template for template in children(library, "lu_table_template")}
    cells = {cell[1][0]: cell for cell in children(library, "cell")}
    met = []
    for name in CELLS:
        values = [transition(cells[name], slew, load) for slew in INPUT_NS]
        print(f"{corner:14} {name:28} " + " ".join(f"{value:8.3f} ns" for value in values))
        met += [name.replace("sky130_fd_sc_hd__", "")] if values[0] <= limit else []
    print(f"{corner:14} under {limit} ns with the fastest input: {', '.join(met) if met else 'none'}")
