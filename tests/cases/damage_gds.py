"""usage: $PYTHON_EXE tests/cases/damage_gds.py LAYOUT.gds DAMAGED.gds

A copy of the layout with one box drawn on each dropped layer in the top cell, at the layer numbers
that the kit's layer properties give, which the GDS check must report."""

import os
import re
import sys
import xml.etree.ElementTree as element_tree

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
properties_path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = db.Box(0, 0, 1000, 1000)
drawn = []
for properties in element_tree.parse(properties_path).getroot().iter("properties"):
    match = re.match(r"\s*(\d+)\s*/\s*0\s+(M8|M9|V7|V8)\s+drawing", properties.findtext("name") or "")
    if match:
        top.shapes(layout.layer(int(match.group(1)), 0)).insert(box)
        drawn.append("%s (%s/0)" % (match.group(2), match.group(1)))
if len(drawn) != 4:
    sys.exit("damage: the layer properties give %d of the four dropped layers" % len(drawn))
layout.write(target)
print("damage: a box on %s in %s" % (", ".join(drawn), top.name))
