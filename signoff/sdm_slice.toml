include = "signoff/sdm_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sdm_slice.synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# the project's own models: the kit's are an empty stub (128x64) or OR each write into the old word
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sdm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the flops swapped to scan flops after the floorplan"

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth"
says = "FAIL withdrawn macro"
