include = ["signoff/sdm_slice.limits.toml", "signoff/sdm_slice.common.toml", "signoff/modes.toml", "signoff/strip.toml"]
design = "design.json"

# the layout that sign-off reads: the ECO stage's output. A trial is checked with -D layout=FOLDER -D stage=final
[vars]
layout = "build/layout"
stage = "eco"

[files]
synth = "build/synth/sdm_slice.synth.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth"
says = "FAIL withdrawn macro"
