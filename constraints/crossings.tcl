# a signal from the other clock enters a synchronizer's first stage, or is held data of a handshake that stays
# stable while the request is up. One core cycle bounds both, and neither has a hold relation.
set_max_delay -ignore_clock_latency $unclocked_bound -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $unclocked_bound -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# the reset pins are asynchronous. Each reaches its reset synchronizer, and in test mode every flop of its domain.
set reset_pins [get_ports {core_rst_n apb_presetn}]
set_max_delay -ignore_clock_latency $unclocked_bound -from $reset_pins
set_false_path -hold -from $reset_pins
