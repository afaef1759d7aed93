include = "signoff/oitc_top.limits.toml"
design = "signoff/designs/oitc_top.json"

[files]
synth = "build/oitc_top/synth/synth.v"
def = "build/oitc_top/final/final.def"
gds = "build/oitc_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oitc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oitc_top/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# the hardened slice, four copies
[[macro]]
name = "oitc_slice"
lef = "build/oitc_top/abstract/oitc_slice.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
