"""usage: $PYTHON_EXE tests/cases/damage_reset.py NETLIST DAMAGED

A copy of the netlist in which the register behind pd_valid loses its input and with it the reset:
an inverter from its QN to its D makes it keep the value it starts with, which is unknown."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import BUFFERS, Netlist

source, target = sys.argv[1], sys.argv[2]
netlist = Netlist(source)

# register behind the port
net = "pd_valid"
while True:
    if net not in netlist.driver:
        sys.exit(f"damage: {net} has no driver")
    name, pin = netlist.driver[net]
    master = netlist.masters[name]
    if BUFFERS.match(master):
        net = netlist.pins[name]["A"]
        continue
    if pin != "QN" or "D" not in netlist.pins[name]:
        sys.exit(f"damage: pd_valid comes from {master} {name}, not a flip-flop")
    break

text = Path(source).read_text()
start = text.find(f" {name} ")
end = text.index(";", start)
statement = text[start:end]
changed, count = re.subn(r"\.D\([^()]*\)", ".D(damage_hold)", statement)
if count != 1:
    sys.exit(f"damage: no D pin on {name}")
hold = f"wire damage_hold;\n INVx1_ASAP7_75t_R damage_hold_inverter (.A({net} ), .Y(damage_hold));\n"
line_start = text.rindex("\n", 0, start) + 1
text = text[:line_start] + hold + text[line_start:start] + changed + text[end:]

Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
print(f"damage: {master} {name} holds its start value, D from its own QN through an inverter")
