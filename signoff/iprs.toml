include = ["signoff/iprs.limits.toml", "signoff/iprs.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/iprs/synth/iprs.v"
def = "build/iprs/final/iprs.def"
gds = "build/iprs/final/iprs.gds"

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
names = ["hv0_data[13]", "hv0_data[14]", "hv0_data[15]", "hv0_data[34]", "hv0_data[35]", "hv0_data[36]", "hv0_data[37]", "hv0_data[38]", "hv0_data[39]", "hv1_data[13]", "hv1_data[14]", "hv1_data[15]", "hv1_data[34]", "hv1_data[35]", "hv1_data[36]", "hv1_data[37]", "hv1_data[38]", "hv1_data[39]"]
reason = "bits 15:13 and 39:34 of the header vector are zero in the specification's bit map"

[[rebuilt]]
committed = "signoff/iprs.sources.toml"
built = "build/iprs/floorplan/sources.toml"
