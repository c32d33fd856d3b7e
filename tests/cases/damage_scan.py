"""usage: $PYTHON_EXE tests/cases/damage_scan.py NETLIST DAMAGED CHAINS

A copy of the netlist with four chains broken: 3 and 17 crossed by swapping the SI nets of their
200th flip-flops from scan_out, 9 cut by tying the SI of its 300th to 0, and 25 cut by tying the SE of
its 400th to 0, which leaves the SI path whole."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import Netlist, trace_chain

source, target, chains = sys.argv[1], sys.argv[2], int(sys.argv[3])
netlist = Netlist(source)
owner = {}
members = {}
for chain in range(chains):
    members[chain], _, faults = trace_chain(netlist, chain, owner)
    if faults:
        sys.exit(f"damage: {source} is already damaged: {faults[0]}")

text = Path(source).read_text()


def reconnect(text, instance, pin, net):
    # the netlist writes an escaped name with a space after it
    start = text.find(f" {instance} ")
    if start < 0:
        sys.exit(f"damage: no instance {instance}")
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda _: f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"damage: no pin {pin} on {instance}")
    return text[:start] + changed + text[end:]


first = members[3][199]
second = members[17][199]
text = reconnect(text, first, "SI", netlist.pins[second]["SI"] + " ")
text = reconnect(text, second, "SI", netlist.pins[first]["SI"] + " ")
print(f"damage: chains 3 and 17 crossed at {first} and {second}")

cut = members[9][299]
text = reconnect(text, cut, "SI", "1'b0")
print(f"damage: chain 9 cut at {cut}, SI tied to 0")

held = members[25][399]
text = reconnect(text, held, "SE", "1'b0")
print(f"damage: chain 25 cut at {held}, SE tied to 0")

Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
print("damaged chains: 3 9 17 25")
