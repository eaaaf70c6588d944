import re
import sys
from functools import lru_cache

# Usage: python3 flow/sram_gate_area.py MACRO_SPICE..
# The gate area behind every input pin of an SRAM, from the kit's transistor netlist of the macro.
# SPICE names are not case sensitive, so every name is lowered.

subckts = {}


def read(path):
    current = None
    with open(path) as netlist:
        for line in netlist:
            fields = line.split()
            if not fields or fields[0].startswith("*"):
                continue
            keyword = fields[0].lower()
            if keyword == ".subckt":
                current = {"ports": [name.lower() for name in fields[2:]], "devices": [], "instances": []}
                subckts[fields[1].lower()] = current
            elif keyword.startswith(".ends"):
                current = None
            elif keyword.startswith("x") and current is not None:
                nodes = [field.lower() for field in fields[1:] if "=" not in field]
                master = nodes.pop()
                if "fet" in master:
                    values = dict(field.lower().split("=") for field in fields if "=" in field)
                    area = float(values["w"]) * float(values["l"]) * float(values.get("m", 1))
                    current["devices"].append((nodes[1], area))
                else:
                    current["instances"].append((master, nodes))


@lru_cache(maxsize=None)
def gate_area(subckt, port):
    body = subckts[subckt]
    net = body["ports"][port]
    area = sum(device_area for gate, device_area in body["devices"] if gate == net)
    gates = sum(1 for gate, _ in body["devices"] if gate == net)
    for master, nodes in body["instances"]:
        if master not in subckts:
            sys.exit(f"{subckt}: no subcircuit {master}")
        for index, node in enumerate(nodes):
            if node == net:
                child_area, child_gates = gate_area(master, index)
                area += child_area
                gates += child_gates
    return area, gates


# INPUT PINS
for path in sys.argv[1:]:
    read(path)
    top = re.sub(r"\.spice$", "", path.split("/")[-1]).lower()
    if top not in subckts:
        sys.exit(f"{path}: no subcircuit {top}")
    pins = {}
    for index, name in enumerate(subckts[top]["ports"]):
        group = re.sub(r"\[\d+\]$", "", name)
        if group.startswith(("dout", "vccd", "vssd")):
            continue
        area, gates = gate_area(top, index)
        if gates == 0:
            sys.exit(f"{top}: no gate behind {name}")
        pins.setdefault(group, []).append((area, gates))
    print(top)
    for group, values in pins.items():
        areas = [area for area, _ in values]
        print(f"  {group:8} {len(values):3} pins  gate area {min(areas):.3f} to {max(areas):.3f} um2"
              f"  {min(gates for _, gates in values)} to {max(gates for _, gates in values)} gates")
    print(f"  least over all inputs {min(area for values in pins.values() for area, _ in values):.3f} um2")
