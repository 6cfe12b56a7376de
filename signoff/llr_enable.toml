# the new field crosses with the rest of the committed configuration
[[crossing]]
scheme = "qualified"
from = ["u_config.u_apb_regs.committed_llr_enable"]
to = ["u_config.u_core_config.pending_llr_enable"]
reason = "committed LLR enable, held while the update request is up and taken by the core's pending register only when the synchronized request is accepted"
