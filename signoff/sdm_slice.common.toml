# feed points under the micro-bumps, as the power grid stage lists them
[power]
sources.VDD = [["M9", 10.080, 20.880], ["M9", 10.080, 15.480], ["M9", 10.080, 10.080], ["M9", 4.680, 20.880], ["M9", 4.680, 15.480], ["M9", 4.680, 10.080], ["M9", 107.280, 20.880], ["M9", 107.280, 15.480], ["M9", 107.280, 10.080], ["M9", 101.880, 20.880], ["M9", 101.880, 15.480], ["M9", 101.880, 10.080], ["M9", 96.480, 20.880], ["M9", 96.480, 15.480], ["M9", 96.480, 10.080], ["M9", 209.880, 20.880], ["M9", 209.880, 15.480], ["M9", 209.880, 10.080], ["M9", 204.480, 20.880], ["M9", 204.480, 15.480], ["M9", 204.480, 10.080], ["M9", 199.080, 20.880], ["M9", 199.080, 15.480], ["M9", 199.080, 10.080], ["M9", 301.680, 20.880], ["M9", 301.680, 15.480], ["M9", 301.680, 10.080], ["M9", 296.280, 20.880], ["M9", 296.280, 15.480], ["M9", 296.280, 10.080], ["M9", 58.680, 69.480], ["M9", 58.680, 64.080], ["M9", 58.680, 58.680], ["M9", 53.280, 69.480], ["M9", 53.280, 64.080], ["M9", 53.280, 58.680], ["M9", 47.880, 69.480], ["M9", 47.880, 64.080], ["M9", 47.880, 58.680], ["M9", 161.280, 69.480], ["M9", 161.280, 64.080], ["M9", 161.280, 58.680], ["M9", 155.880, 69.480], ["M9", 155.880, 64.080], ["M9", 155.880, 58.680], ["M9", 150.480, 69.480], ["M9", 150.480, 64.080], ["M9", 150.480, 58.680], ["M9", 258.480, 69.480], ["M9", 258.480, 64.080], ["M9", 258.480, 58.680], ["M9", 253.080, 69.480], ["M9", 253.080, 64.080], ["M9", 253.080, 58.680], ["M9", 247.680, 69.480], ["M9", 247.680, 64.080], ["M9", 247.680, 58.680]]
sources.VSS = [["M9", 61.480, 18.280], ["M9", 61.480, 12.880], ["M9", 61.480, 7.480], ["M9", 56.080, 18.280], ["M9", 56.080, 12.880], ["M9", 56.080, 7.480], ["M9", 50.680, 18.280], ["M9", 50.680, 12.880], ["M9", 50.680, 7.480], ["M9", 158.680, 18.280], ["M9", 158.680, 12.880], ["M9", 158.680, 7.480], ["M9", 153.280, 18.280], ["M9", 153.280, 12.880], ["M9", 153.280, 7.480], ["M9", 147.880, 18.280], ["M9", 147.880, 12.880], ["M9", 147.880, 7.480], ["M9", 261.280, 18.280], ["M9", 261.280, 12.880], ["M9", 261.280, 7.480], ["M9", 255.880, 18.280], ["M9", 255.880, 12.880], ["M9", 255.880, 7.480], ["M9", 250.480, 18.280], ["M9", 250.480, 12.880], ["M9", 250.480, 7.480], ["M9", 7.480, 72.280], ["M9", 7.480, 66.880], ["M9", 7.480, 61.480], ["M9", 2.080, 72.280], ["M9", 2.080, 66.880], ["M9", 2.080, 61.480], ["M9", 110.080, 72.280], ["M9", 110.080, 66.880], ["M9", 110.080, 61.480], ["M9", 104.680, 72.280], ["M9", 104.680, 66.880], ["M9", 104.680, 61.480], ["M9", 99.280, 72.280], ["M9", 99.280, 66.880], ["M9", 99.280, 61.480], ["M9", 207.280, 72.280], ["M9", 207.280, 66.880], ["M9", 207.280, 61.480], ["M9", 201.880, 72.280], ["M9", 201.880, 66.880], ["M9", 201.880, 61.480], ["M9", 196.480, 72.280], ["M9", 196.480, 66.880], ["M9", 196.480, 61.480], ["M9", 304.480, 72.280], ["M9", 304.480, 66.880], ["M9", 304.480, 61.480], ["M9", 299.080, 72.280], ["M9", 299.080, 66.880], ["M9", 299.080, 61.480]]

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

# outline frozen at RTL freeze: die 307.584 x 78.570 um (core 305.424 x 76.410 um)
[[goal]]
figure = "die_area_um2"
min = 24160
max = 24175
