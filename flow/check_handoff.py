import re
import sys

from pin_table import read_pins

# Usage: python3 flow/check_handoff.py sdc SDC...
#        python3 flow/check_handoff.py lef LEF DEF
#        python3 flow/check_handoff.py lib SLOW.lib TYPICAL.lib FAST.lib
ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

# What an SDC for the integrator must not hold: a file it reads, a variable of the environment,
# a path of the project, the kit or the tools.
UNRESOLVED = re.compile(r"^\s*source\b|\benv\(|\$env\b|\[\s*exec\b|/opt/|PDK_ROOT|FLOW_HOME|"
                        r"\bbuild/|\bflow/|\btools/|at_mean_arrival|mean_clock_arrival")


def check_sdc(paths):
    failures = 0
    for path in paths:
        with open(path) as channel:
            lines = channel.read().splitlines()
        found = [(number, line) for number, line in enumerate(lines, 1)
                 if not line.lstrip().startswith("#") and UNRESOLVED.search(line)]
        clocks = [line for line in lines if line.startswith("create_clock")]
        for number, line in found:
            print(f"FAIL {path}:{number}: {line.strip()}")
        if not clocks:
            print(f"FAIL {path}: no create_clock")
        if found or not clocks:
            failures += 1
        else:
            print(f"{path}: {len(lines)} lines, {len(clocks)} clocks, nothing unresolved")
    return failures


def read_lef(path):
    with open(path) as channel:
        text = channel.read()
    macro = re.search(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S)
    body = macro.group(2)
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for pin in re.finditer(r"\n  PIN (\S+)(.*?)\n  END \1", body, re.S):
        use = re.search(r"USE (\w+)", pin.group(2)).group(1).lower()
        shapes = set()
        for port in re.finditer(r"PORT(.*?)END", pin.group(2), re.S):
            layer = None
            for token in re.finditer(r"LAYER (\S+) ;|RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", port.group(1)):
                if token.group(1):
                    layer = token.group(1)
                else:
                    shapes.add((layer,) + tuple(round(float(value), 3) for value in token.groups()[1:]))
        pins[pin.group(1)] = (use, shapes)
    obstructions = {}
    section = re.search(r"\n  OBS(.*?)\n  END", body, re.S)
    if section:
        layer = None
        for token in re.finditer(r"LAYER (\S+) ;|RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", section.group(1)):
            if token.group(1):
                layer = token.group(1)
            else:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in token.groups()[1:]))
    return macro.group(1), width, height, pins, obstructions


def check_lef(lef_path, def_path):
    name, width, height, lef_pins, obstructions = read_lef(lef_path)
    die, def_pins = read_pins(def_path)
    problems = []

    # SIZE
    if abs(width - (die[2] - die[0])) > 0.001 or abs(height - (die[3] - die[1])) > 0.001:
        problems.append(f"size {width} x {height} against the die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")

    # PINS
    expected = {}
    for pin in def_pins:
        expected.setdefault(pin["name"], set()).add(
            (pin["layer"],) + tuple(round(value - die[index % 2], 3) for index, value in enumerate(pin["box"])))
    for pin_name in sorted(set(expected) | set(lef_pins)):
        if pin_name not in lef_pins:
            problems.append(f"pin {pin_name} is in the DEF only")
        elif pin_name not in expected:
            problems.append(f"pin {pin_name} is in the LEF only")
        elif lef_pins[pin_name][1] != expected[pin_name]:
            problems.append(f"pin {pin_name}: {len(lef_pins[pin_name][1] ^ expected[pin_name])} shapes differ")
    for supply, use in (("VPWR", "power"), ("VGND", "ground")):
        if supply not in lef_pins or lef_pins[supply][0] != use:
            problems.append(f"no {use} pin {supply}")

    # OBSTRUCTIONS
    for layer in ROUTING_LAYERS:
        if layer not in obstructions:
            problems.append(f"no obstruction on {layer}")

    for problem in problems:
        print(f"FAIL {lef_path}: {problem}")
    if problems:
        return 1

    signal = [pin_name for pin_name, (use, _) in lef_pins.items() if use == "signal"]
    by_layer = {}
    for pin_name in signal:
        for shape in lef_pins[pin_name][1]:
            by_layer[shape[0]] = by_layer.get(shape[0], 0) + 1
    print(f"{lef_path}: macro {name}, {width} x {height} um, as the DEF")
    print(f"  {len(signal)} signal pins as placed in the DEF: "
          + ", ".join(f"{count} on {layer}" for layer, count in sorted(by_layer.items())))
    for supply in ("VPWR", "VGND"):
        layers = sorted({shape[0] for shape in lef_pins[supply][1]})
        print(f"  {supply}: {len(lef_pins[supply][1])} pins on {', '.join(layers)}")
    for layer, boxes in obstructions.items():
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        print(f"  obstruction on {layer}: {len(boxes)} rectangles, {100 * area / (width * height):.1f}% of the block")
    return 0


# The clock-to-output arcs of the timing views, by pin and clock: the least value of each
# cell_rise and cell_fall table under a rising_edge arc, over every such arc of the pin.
def groups(text, keyword):
    """The bodies of the groups that open with KEYWORD(...) {, braces matched."""
    for start in re.finditer(keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth, position = 1, start.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ValueError(f"unbalanced braces after {keyword}({start.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield start.group(1).strip('" '), text[start.end():position - 1]


def read_arcs(path):
    with open(path) as channel:
        text = channel.read()
    arcs = {}
    for pin, pin_body in groups(text, r"\bpin"):
        for _, body in groups(pin_body, r"\btiming"):
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", body):
                continue
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body).group(1)
            for table in ("cell_rise", "cell_fall"):
                for _, table_body in groups(body, r"\b" + table):
                    numbers = [float(value) for value in
                               re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table_body.split("values", 1)[1])]
                    key = (pin, related, table)
                    arcs[key] = min(numbers + [arcs.get(key, numbers[0])])
    return arcs


# Each view written in a session of its own: the fast view must not carry the slow corner's
# clock-to-output (several corners in one session give the fast view the slow delays, which hides
# hold misses at the top). Every arc must be present in all three views and grow from fast to slow.
def check_lib(slow_path, typical_path, fast_path):
    slow, typical, fast = (read_arcs(path) for path in (slow_path, typical_path, fast_path))
    failures = 0
    if not slow:
        print(f"FAIL {slow_path}: no clock-to-output arc read")
        return 1
    for key in sorted(set(slow) | set(typical) | set(fast)):
        if key not in slow or key not in typical or key not in fast:
            print(f"FAIL {key[0]} from {key[1]} {key[2]}: not in all three views")
            failures += 1
        elif not fast[key] < typical[key] < slow[key]:
            print(f"FAIL {key[0]} from {key[1]} {key[2]}: fast {fast[key]}, typical {typical[key]}, "
                  f"slow {slow[key]} ns")
            failures += 1
    ratio = max(fast[key] / slow[key] for key in slow if key in fast)
    print(f"clock-to-output arcs: {len(slow)}, fast/slow at most {ratio:.3f}, "
          f"{failures} out of order")
    return failures


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "sdc":
        failures = check_sdc(sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "lef":
        failures = check_lef(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "lib":
        failures = check_lib(*sys.argv[2:])
    else:
        sys.exit("usage: check_handoff.py sdc SDC... | lef LEF DEF | lib SLOW.lib TYPICAL.lib FAST.lib")
    sys.exit(1 if failures else 0)


main()
