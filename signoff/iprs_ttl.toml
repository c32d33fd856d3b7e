include = ["signoff/iprs.limits.toml", "signoff/iprs.sources.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/iprs_ttl/synth/iprs.v"
def = "build/iprs_ttl/final/iprs.def"
gds = "build/iprs_ttl/final/iprs.gds"

[platform]
lef = ["build/iprs/platform/lef/tech7.lef", "build/iprs/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/iprs/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/iprs/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "constant_output"
names = ["hv0_data[14]", "hv0_data[15]", "hv0_data[34]", "hv0_data[35]", "hv0_data[36]", "hv0_data[37]", "hv0_data[38]", "hv0_data[39]", "hv1_data[14]", "hv1_data[15]", "hv1_data[34]", "hv1_data[35]", "hv1_data[36]", "hv1_data[37]", "hv1_data[38]", "hv1_data[39]"]
reason = "bits 15:14 and 39:34 of the header vector are zero in the specification's bit map"

[[rebuilt]]
committed = "signoff/iprs.sources.toml"
built = "build/iprs/floorplan/sources.toml"

# release 1.0's final database, as make builds it, is the start of the ECO
[frozen]
start = "build/iprs/final/iprs.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["_11037__16987", "_11046__16990", "*ttl_expired*"]
reason = """the tie cells of bits 13 of hv0_data and hv1_data are removed, since the port buffers take the new \
flag in their place; the 14 flag flip-flops are added to the clock tree, each on the leaf net of a register \
behind a copy of its own clock gate"""

# cells that the ECO may add: 14 flag flip-flops and the 101 gates of their cones in the patched
# synthesis, a delay cell on each of the 28 new scan links, and a buffer each way for every new flip-flop
# placed more than 40 um from its point in its chain (28 at most)
[[goal]]
figure = "cells_added"
max = 171

# the two tie cells of bit 13, and nothing else
[[goal]]
figure = "cells_removed"
max = 2

# the ECO resizes no start cell and moves none
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
