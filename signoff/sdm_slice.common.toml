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

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "APB accesses have no wait states, so PREADY is tied high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are whole 32-bit words at byte addresses, so the two low address bits are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the flops swapped to scan flops after the floorplan"

# reset pins, each through its own two-flop reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_config.u_core_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset pin of the core domain, released through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_config.u_apb_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset pin of the APB domain, released through a two-flop synchronizer on apb_pclk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so that scan controls each domain's reset from its pin"

# single bits between the domains, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_apb_regs.u_update_send.request", "u_config.u_apb_regs.u_load_send.request",
        "u_config.u_apb_regs.u_clear_send.request", "u_config.u_apb_regs.apb_reset_flag"]
reason = "handshake requests and the APB reset flag, each one bit into its own two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_core_config.u_update_receive.acknowledge", "u_config.u_core_config.u_load_receive.acknowledge",
        "u_config.u_core_config.u_clear_receive.acknowledge", "u_config.u_core_config.core_ready",
        "u_config.u_core_config.load_busy", "u_config.u_core_config.clear_busy",
        "u_config.u_core_config.core_reset_flag"]
reason = "handshake acknowledges, status bits and the core reset flag, each one bit into its own two-flop synchronizer on apb_pclk"

# held data of the three handshakes
[[crossing]]
scheme = "qualified"
from = ["u_config.u_apb_regs.committed_count_enable", "u_config.u_apb_regs.committed_freeze",
        "u_config.u_apb_regs.committed_delay", "u_config.u_apb_regs.committed_scale_x",
        "u_config.u_apb_regs.committed_scale_y", "u_config.u_apb_regs.committed_thresh_centre_x",
        "u_config.u_apb_regs.committed_thresh_centre_y", "u_config.u_apb_regs.committed_thresh_neighbor_x",
        "u_config.u_apb_regs.committed_thresh_neighbor_y"]
to = ["u_config.u_core_config.pending_*"]
reason = "committed configuration, held while the update request is up and taken by the core's pending registers only when the synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_apb_regs.staged_load_row", "u_config.u_apb_regs.staged_load_mask",
        "u_config.u_apb_regs.staged_load_data"]
to = ["u_config.u_core_config.load_row", "u_config.u_core_config.load_mask", "u_config.u_core_config.load_data"]
reason = "staged table-load row, held while the load request is up and taken by the core only when the synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_apb_regs.staged_clear_mask"]
to = ["u_config.u_core_config.clear_mask"]
reason = "staged clear mask, held while the clear request is up and taken by the core only when the synchronized request is accepted"
