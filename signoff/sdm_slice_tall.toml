include = ["signoff/sdm_slice_tall.limits.toml", "signoff/sdm_slice.common.toml", "signoff/modes.toml",
  "signoff/llr_enable.toml", "signoff/tall.toml"]
name = "sdm_slice_tall"
design = "eco/llr_enable/design.json"

# release 1.1's netlist, the one that ECO 1 synthesizes, laid out in the tall outline
[vars]
layout = "build/tall"
stage = "eco"

[files]
synth = "build/eco1/synth/sdm_slice.synth.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make eco1-synth"
says = "FAIL withdrawn macro"
