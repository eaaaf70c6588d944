import re
import sys
from collections import defaultdict

netlist, plusargs = sys.argv[1:3]
chains = 8
text = open(netlist).read()

# CONNECTIVITY
loads = defaultdict(list)
masters = {}
outputs = {}
instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^)\s]*)\s*\)")
for master, name, body in instance.findall(text):
    masters[name] = master
    for pin, net in connection.findall(body):
        if pin in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"):
            outputs[name, pin] = net
        elif net:
            loads[net].append((name, pin))
if not masters:
    sys.exit(f"{netlist}: no cells read")

repeater = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
lockup = re.compile(r"sky130_fd_sc_hd__dlx\w*_\d+$")


# The scan loads that a net reaches through repeaters alone, with the inversions on the way.
def scan_loads(net, port):
    found = []
    queue = [(net, 0)]
    while queue:
        net, inverted = queue.pop()
        if net == port:
            found.append(("port", None, inverted))
        for name, pin in loads[net]:
            master = masters[name]
            if pin == "SCD" or (pin == "D" and lockup.match(master)):
                found.append((name, master, inverted))
            elif pin == "A" and repeater.match(master):
                out = outputs.get((name, "X"), outputs.get((name, "Y")))
                if out:
                    queue.append((out, inverted ^ ("inv" in master)))
    return found


# CHAINS
failed = False
seen = set()
lengths = []
inversions = ""
for chain in range(chains):
    port = f"scan_out[{chain}]"
    net, length, inverted = f"scan_in[{chain}]", 0, 0
    while True:
        found = scan_loads(net, port)
        if len(found) != 1:
            print(f"chain {chain}: {len(found)} scan loads after {length} flops")
            failed = True
            break
        name, master, parity = found[0]
        inverted ^= parity
        if name == "port":
            break
        if name in seen:
            print(f"chain {chain}: {name} is reached twice")
            failed = True
            break
        seen.add(name)
        net = outputs.get((name, "Q"))
        if not net:
            print(f"chain {chain}: {name} drives nothing")
            failed = True
            break
        if not lockup.match(master):
            length += 1
    print(f"chain {chain}: {length} flops{', inverted' if inverted else ''}")
    lengths.append(str(length))
    inversions += str(inverted)

flops = sum(1 for master in masters.values() if re.match(r"sky130_fd_sc_hd__sdf", master))
chained = sum(int(length) for length in lengths)
if chained != flops:
    print(f"the chains hold {chained} of {flops} scan flops")
    failed = True

if failed:
    sys.exit(1)
open(plusargs, "w").write(f"+scan_lengths={','.join(lengths)} +scan_inverted={inversions}\n")
