include = ["signoff/sdm_slice.limits.toml", "signoff/sdm_slice.common.toml"]
name = "sdm_slice_eco1"
design = "eco/llr_enable/design.json"

# the layout of ECO 1, patched into the routed database of release 1.0
[vars]
layout = "build/eco1/layout"
stage = "eco"

[files]
synth = "build/eco1/synth/sdm_slice.synth.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[frozen]
start = "build/layout/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO on the routed database of release 1.0"

# the new field crosses with the rest of the committed configuration
[[crossing]]
scheme = "qualified"
from = ["u_config.u_apb_regs.committed_llr_enable"]
to = ["u_config.u_core_config.pending_llr_enable"]
reason = "committed LLR enable, held while the update request is up and taken by the core's pending register only when the synchronized request is accepted"
