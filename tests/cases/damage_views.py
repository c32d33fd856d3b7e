"""usage: $PYTHON_EXE tests/cases/damage_views.py HANDOFF_DIR DAMAGED_DIR

A copy of the hand-off views with one pin of the abstract moved by one M4 track and the SS setup
table of one input raised by 20 ps, which the view comparison must report."""

import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for name in ("iprs.v", "iprs_tt.lib", "iprs_ff.lib"):
    shutil.copy(os.path.join(source, name), os.path.join(target, name))

with open(os.path.join(source, "iprs.lef")) as lef:
    text = lef.read()
pin = re.search(r"  PIN agg_data\[0\]\n.*?END agg_data\[0\]\n", text, re.S)
rectangle = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
x0, y0, x1, y1 = (float(value) for value in rectangle.groups())
moved = "RECT  %g %g %g %g ;" % (x0, y0 + 0.048, x1, y1 + 0.048)
with open(os.path.join(target, "iprs.lef"), "w") as lef:
    lef.write(text[:pin.start()] + pin.group(0).replace(rectangle.group(0), moved) + text[pin.end():])

with open(os.path.join(source, "iprs_ss.lib")) as liberty:
    text = liberty.read()
pin = re.search(r'pin\("agg_data\[1023\]"\) \{.*?timing_type : setup_rising;(.*?)\n      \}\n', text, re.S)
tables = re.sub(r"values\((.*?)\);", lambda block: re.sub(r"-?\d+(?:\.\d+)?", lambda number: "%g" % (float(number.group(0)) + 20),
                                                                  block.group(0)), pin.group(1), flags=re.S)
with open(os.path.join(target, "iprs_ss.lib"), "w") as liberty:
    liberty.write(text[:pin.start(1)] + tables + text[pin.end(1):])
print("damage: agg_data[0] moved up 48 nm in the abstract, SS setup of agg_data[1023] raised by 20 ps")
