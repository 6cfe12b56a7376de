include = ["signoff/sdm_slice_split_eco2.limits.toml", "signoff/sdm_slice.common.toml", "signoff/modes.toml",
  "signoff/llr_enable.toml", "signoff/spare.toml"]
name = "sdm_slice_split_eco2"
design = "eco/sparse_entries/design.json"

# release 1.2: sparse entries, patched in metal into the routed spare-cell base
[vars]
layout = "build/eco2/layout"
stage = "eco"

[files]
synth = "build/eco2/synth/sdm_slice.synth.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[[macro]]
name = "fakeram_512x8"
model = ["tb/macros/fakeram_512x8.sv"]

# metal only: the base's cells, places, fill and clock tree stay, and the grid's top layers keep their wires
[frozen]
start = "build/spare/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "metal-only ECO on the routed spare-cell base: only spare cells are connected, and only nets on M1 to M7 are routed again"

# the ECO's own targets: nothing added, removed, moved or resized. make eco2-plan changes the pins of 53 nets;
# the detailed router also reshapes a few neighbours' wires where a rerouted net reaches them (2 in the first
# layout), so the bound allows 10% of the plan's nets on top
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 58

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make eco2-synth"
says = "FAIL withdrawn macro"
