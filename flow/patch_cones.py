#!/usr/bin/env python3
# Usage: patch_cones.py NETLIST OLD_NETLIST LIBERTY PLAN
import re
import sys

netlist_path, old_netlist_path, liberty_path, plan_path = sys.argv[1:5]

# PATCH
# Version 1.4 takes the due flags from the configuration held after the edge that registers them.
# The old flags were registers; each old register's output net in the layout is driven instead by
# the new logic that feeds the register named beside it in the patched netlist, so that the
# buffers and the gates behind the old nets stay. broadcast_valid is the one new register.
REDRIVEN = [
    ("u_adapt.upd_ffe$_DFF_PP0_", "u_ffe.update_q$_DFF_PP0_"),
    ("u_adapt.upd_dense$_DFF_PP0_", "u_dense.g_group[0].u_group.update_q$_DFF_PP0_"),
    ("u_adapt.upd_win$_DFF_PP0_", "u_window[0].u_echo.update_q$_DFF_PP0_"),
    ("u_adapt.broadcast_target_due$_DFF_PP0_", "u_adapt.group_target_due$_DFF_PP0_"),
    ("u_adapt.broadcast_pred_due$_DFF_PP0_", "u_adapt.group_pred_due$_DFF_PP0_"),
]
NEW_REGISTERS = ["u_adapt.broadcast_valid$_DFF_PP0_"]

# LIBERTY OUTPUT PINS
outputs = {}
cell = None
pin = None
with open(liberty_path) as channel:
    for line in channel:
        found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            outputs[cell] = set()
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
            outputs[cell].add(pin)

# NETLIST
with open(netlist_path) as channel:
    text = channel.read()
body = text[text.index(";", text.index("module ")) + 1:]
instances = {}
driver = {}
name_pattern = r'(\\\S+\s|[A-Za-z_][\w$]*)'
for statement in body.split(";"):
    statement = statement.strip()
    found = re.match(r'(sky130_\w+)\s+' + name_pattern + r'\s*\((.*)\)\s*$', statement, re.S)
    if not found:
        continue
    master, name, pins_text = found.group(1), found.group(2).strip().lstrip("\\"), found.group(3)
    pins = {}
    for pin_name, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)', pins_text):
        pins[pin_name] = net.strip().lstrip("\\")
    instances[name] = (master, pins)
    for pin_name, net in pins.items():
        if pin_name in outputs.get(master, ()):
            driver[net] = (name, pin_name)


def sequential(master):
    return re.match(r'sky130_(fd_sc_hd__(s?df|s?dl|dlx|sdlclkp|dlclkp)|sram_)', master) is not None


# Registers are matched by name without synthesis's suffix, which tells how the enable was mapped.
def base(name):
    return re.sub(r'\$_.*$', '', name)


# The patched netlist may add only the registers named above, and drop only the old ones.
with open(old_netlist_path) as channel:
    old_registers = {base(name) for name in re.findall(r'^\s*sky130_fd_sc_hd__s?df\w+\s+\\?(\S+)', channel.read(), re.M)}
registers = {base(name) for name, (master, pins) in instances.items() if re.match(r'sky130_fd_sc_hd__s?df', master)}
added = registers - old_registers
removed = old_registers - registers
if added != {base(name) for name in NEW_REGISTERS} or removed != {base(old) for old, consumer in REDRIVEN}:
    sys.exit(f"registers added: {sorted(added)}, removed: {sorted(removed)}")


# CONES
# Each cell between a root and the registers, ports and macros that feed it is copied once.
copied = {}
leaves = {}


def visit(net):
    if net in leaves or net.startswith(("1'b", "1'h")):
        return
    if net not in driver:
        leaves[net] = ("port", net)
        return
    name, pin_name = driver[net]
    master, pins = instances[name]
    if sequential(master):
        leaves[net] = (name, pin_name)
        return
    if name in copied:
        return
    copied[name] = (master, pins)
    for pin_name, input_net in pins.items():
        if pin_name not in outputs[master]:
            visit(input_net)


roots = []
for old, consumer in REDRIVEN:
    net = instances[consumer][1]["D"]
    visit(net)
    roots.append((old, net))
for register in NEW_REGISTERS:
    for pin_name, net in instances[register][1].items():
        if pin_name == "D":
            visit(net)

# SIZES
# The patched netlist's buffers and large drivers served loads that the layout's own copies of that
# logic still serve; the copy drives only its own gates, so buffers are left out and gates take
# drive 4 at most, all but the roots' drivers.
alias = {}


def source_of(net):
    while net in alias:
        net = alias[net]
    return net


root_nets = {net for old, net in roots}
for name in sorted(copied):
    master, pins = copied[name]
    if re.match(r'sky130_fd_sc_hd__(clk)?buf_\d+$', master) and pins.get("X") not in root_nets:
        alias[pins["X"]] = pins["A"]
        del copied[name]
for name in sorted(copied):
    master, pins = copied[name]
    pins = {pin_name: source_of(net) for pin_name, net in pins.items()}
    found = re.match(r'(sky130_fd_sc_hd__\w+?)_(\d+)$', master)
    drives_root = any(net in root_nets for pin_name, net in pins.items() if pin_name in outputs[master])
    if found and int(found.group(2)) > 4 and not drives_root:
        smaller = found.group(1).replace("clkinv", "inv") + "_4"
        if smaller in outputs:
            master = smaller
    copied[name] = (master, pins)

# PLAN
# One line a cell or register: its name in the patched netlist, its master and each pin with its net.
# A net is "new NAME", a net of the patched netlist that the copy creates; "leaf INSTANCE PIN", the
# output of a register, port or macro that the layout holds under the same name; "root OLD", the
# output net of the old register OLD; or "const 0" or "const 1".
root_of = {net: old for old, net in roots}


def net_ref(net):
    if net in root_of:
        return ["root", root_of[net]]
    if net.startswith("1'b"):
        return ["const", net[3:]]
    if net in leaves:
        kind, pin_name = leaves[net]
        return ["port", pin_name] if kind == "port" else ["leaf", base(kind), pin_name]
    return ["new", net]


def tcl_word(value):
    return "{" + value + "}"


with open(plan_path, "w") as channel:
    for name in sorted(copied):
        master, pins = copied[name]
        items = " ".join(tcl_word(pin_name) + " {" + " ".join(tcl_word(part) for part in net_ref(net)) + "}"
                         for pin_name, net in sorted(pins.items()))
        channel.write(f"cell {tcl_word(name)} {master} {{{items}}}\n")
    for register in NEW_REGISTERS:
        master, pins = instances[register]
        items = " ".join(tcl_word(pin_name) + " {" + " ".join(tcl_word(part) for part in net_ref(net)) + "}"
                         for pin_name, net in sorted(pins.items()))
        channel.write(f"register {tcl_word(register)} {master} {{{items}}}\n")
    for old, net in roots:
        channel.write(f"root {tcl_word(old)} {tcl_word(net)}\n")
print(f"{len(copied)} cells copied, {len(leaves)} leaves, {len(roots)} roots, {len(NEW_REGISTERS)} new registers")
