include = ["signoff/sdm_slice_split.limits.toml", "signoff/sdm_slice.common.toml", "signoff/modes.toml",
  "signoff/llr_enable.toml", "signoff/split.toml"]
name = "sdm_slice_split"
design = "split/design.json"

# release 1.1's function with the delay line on 20 fakeram_512x8 in four clock-gated banks, in release 1.1's slot
[vars]
layout = "build/split"
stage = "eco"

[files]
synth = "build/split/synth/sdm_slice.synth.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[[macro]]
name = "fakeram_512x8"
model = ["tb/macros/fakeram_512x8.sv"]

# a drop-in for release 1.1's slot. Release 1.1 keeps release 1.0's placement (its ECO's frozen table), so
# release 1.0's placed DEF holds the outline and pins of both.
[frozen]
start = "build/layout/placed.def"
keep = ["outline", "pins", "pin_order"]
reason = "the split derivative takes release 1.1's slot in the strip, so a chip floorplan can hold either"

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make split-synth"
says = "FAIL withdrawn macro"
