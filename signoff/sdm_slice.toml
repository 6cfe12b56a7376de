include = "signoff/sdm_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sdm_slice.synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# feed points under the micro-bumps, as the power grid stage lists them
[power]
sources.VDD = [["M9", 31.680, 20.880], ["M9", 31.680, 15.480], ["M9", 31.680, 10.080], ["M9", 26.280, 20.880], ["M9", 26.280, 15.480], ["M9", 26.280, 10.080], ["M9", 20.880, 20.880], ["M9", 20.880, 15.480], ["M9", 20.880, 10.080], ["M9", 134.280, 20.880], ["M9", 134.280, 15.480], ["M9", 134.280, 10.080], ["M9", 128.880, 20.880], ["M9", 128.880, 15.480], ["M9", 128.880, 10.080], ["M9", 123.480, 20.880], ["M9", 123.480, 15.480], ["M9", 123.480, 10.080], ["M9", 231.480, 20.880], ["M9", 231.480, 15.480], ["M9", 231.480, 10.080], ["M9", 226.080, 20.880], ["M9", 226.080, 15.480], ["M9", 226.080, 10.080], ["M9", 220.680, 20.880], ["M9", 220.680, 15.480], ["M9", 220.680, 10.080], ["M9", 85.680, 69.480], ["M9", 85.680, 64.080], ["M9", 85.680, 58.680], ["M9", 80.280, 69.480], ["M9", 80.280, 64.080], ["M9", 80.280, 58.680], ["M9", 74.880, 69.480], ["M9", 74.880, 64.080], ["M9", 74.880, 58.680], ["M9", 182.880, 69.480], ["M9", 182.880, 64.080], ["M9", 182.880, 58.680], ["M9", 177.480, 69.480], ["M9", 177.480, 64.080], ["M9", 177.480, 58.680], ["M9", 172.080, 69.480], ["M9", 172.080, 64.080], ["M9", 172.080, 58.680], ["M9", 285.480, 69.480], ["M9", 285.480, 64.080], ["M9", 285.480, 58.680], ["M9", 280.080, 69.480], ["M9", 280.080, 64.080], ["M9", 280.080, 58.680], ["M9", 274.680, 69.480], ["M9", 274.680, 64.080], ["M9", 274.680, 58.680]]
sources.VSS = [["M9", 83.080, 18.280], ["M9", 83.080, 12.880], ["M9", 83.080, 7.480], ["M9", 77.680, 18.280], ["M9", 77.680, 12.880], ["M9", 77.680, 7.480], ["M9", 72.280, 18.280], ["M9", 72.280, 12.880], ["M9", 72.280, 7.480], ["M9", 185.680, 18.280], ["M9", 185.680, 12.880], ["M9", 185.680, 7.480], ["M9", 180.280, 18.280], ["M9", 180.280, 12.880], ["M9", 180.280, 7.480], ["M9", 174.880, 18.280], ["M9", 174.880, 12.880], ["M9", 174.880, 7.480], ["M9", 282.880, 18.280], ["M9", 282.880, 12.880], ["M9", 282.880, 7.480], ["M9", 277.480, 18.280], ["M9", 277.480, 12.880], ["M9", 277.480, 7.480], ["M9", 272.080, 18.280], ["M9", 272.080, 12.880], ["M9", 272.080, 7.480], ["M9", 34.480, 66.880], ["M9", 34.480, 61.480], ["M9", 34.480, 56.080], ["M9", 29.080, 66.880], ["M9", 29.080, 61.480], ["M9", 29.080, 56.080], ["M9", 23.680, 66.880], ["M9", 23.680, 61.480], ["M9", 23.680, 56.080], ["M9", 131.680, 66.880], ["M9", 131.680, 61.480], ["M9", 131.680, 56.080], ["M9", 126.280, 66.880], ["M9", 126.280, 61.480], ["M9", 126.280, 56.080], ["M9", 120.880, 66.880], ["M9", 120.880, 61.480], ["M9", 120.880, 56.080], ["M9", 234.280, 66.880], ["M9", 234.280, 61.480], ["M9", 234.280, 56.080], ["M9", 228.880, 66.880], ["M9", 228.880, 61.480], ["M9", 228.880, 56.080], ["M9", 223.480, 66.880], ["M9", 223.480, 61.480], ["M9", 223.480, 56.080]]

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

[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth"
says = "FAIL withdrawn macro"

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
