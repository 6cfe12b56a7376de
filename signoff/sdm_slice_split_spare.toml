include = ["signoff/sdm_slice_split_spare.limits.toml", "signoff/sdm_slice.common.toml", "signoff/modes.toml",
  "signoff/llr_enable.toml", "signoff/spare.toml"]
name = "sdm_slice_split_spare"
design = "split/design.json"

# the split derivative with spare-cell clusters, the base for metal-only ECOs
[vars]
layout = "build/spare"
stage = "eco"

[files]
synth = "build/split/synth/sdm_slice.synth.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[[macro]]
name = "fakeram_512x8"
model = ["tb/macros/fakeram_512x8.sv"]

# The spares' outputs are open and their inputs tied low. The structure check finds no constant output among them
# (it lists ports), and an [[allow]] that names them fails as matching nothing, so none is listed.

# a drop-in for release 1.1's slot, as the split derivative is; release 1.0's placed DEF holds the outline and pins
[frozen]
start = "build/layout/placed.def"
keep = ["outline", "pins", "pin_order"]
reason = "the spare-cell base takes release 1.1's slot in the strip, so a chip floorplan can hold either"

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make split-synth"
says = "FAIL withdrawn macro"
