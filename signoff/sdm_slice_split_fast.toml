include = ["signoff/sdm_slice_split_fast.limits.toml", "signoff/sdm_slice.common.toml", "signoff/llr_enable.toml",
  "signoff/sfast.toml"]
name = "sdm_slice_split_fast"
design = "eco/sparse_entries/design.json"

# release 1.2's function, synthesized again with the core clock at 833 ps, in release 1.1's slot with the split
# delay line and the spare plan
[vars]
layout = "build/sfast"
stage = "eco"

[files]
synth = "build/sfast/synth/sdm_slice.synth.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[[macro]]
name = "fakeram_512x8"
model = ["tb/macros/fakeram_512x8.sv"]

# the modes of every release, with the grade's clock and macro derate
[[mode]]
name = "func"
sdc = ["constraints/sdm_slice_split_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_slice_split_fast.shift.sdc"]

# the bench runs at release 1.2's clock. The workload that gives power runs at the grade's, on vectors whose APB
# transfers the model places for it (make build/sfast/cases_833/stamp)
[power]
workload = "+test=workload +cases=build/sfast/cases_833 +period_ns=0.833"

# the runs again at the grade's clock, on vectors that the model writes for 833 ps (make build/sfast/cases_833/stamp),
# the three reset sweeps among them. The bench self-test's case is timed for 941 ps; its copy timed for 833 ps runs
# in make sfast-bench-833.
[[extra_bench]]
top = "sdm_slice_tb"
files = ["build/eco2/src/tb/sdm_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +cases=build/sfast/cases_833 +period_ns=0.833",
  "+test=reset_core +cases=build/sfast/cases_833 +period_ns=0.833",
  "+test=reset_apb +cases=build/sfast/cases_833 +period_ns=0.833",
  "+test=reset_both +cases=build/sfast/cases_833 +period_ns=0.833",
  "+test=delay +cases=build/sfast/cases_833 +period_ns=0.833",
  "+test=pilots +cases=build/sfast/cases_833 +period_ns=0.833",
  "+test=saturation +cases=build/sfast/cases_833 +period_ns=0.833",
  "+test=load_refresh +cases=build/sfast/cases_833 +period_ns=0.833",
  "+test=neighbor +cases=build/sfast/cases_833 +period_ns=0.833",
  "+test=retune +cases=build/sfast/cases_833 +period_ns=0.833",
  "+test=startup +cases=build/sfast/cases_833 +period_ns=0.833",
]

# The spares' outputs are open and their inputs tied low. The structure check finds no constant output among them
# (it lists ports), and an [[allow]] that names them fails as matching nothing, so none is listed.

# a drop-in for release 1.2's slot, which is release 1.1's; release 1.0's placed DEF holds the outline and pins
[frozen]
start = "build/layout/placed.def"
keep = ["outline", "pins", "pin_order"]
reason = "the faster grade takes release 1.2's slot in the strip, so a chip floorplan can hold either"

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make sfast-synth"
says = "FAIL withdrawn macro"
