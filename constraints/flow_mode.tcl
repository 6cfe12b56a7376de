# the layout flow's constraints, with both modes timed at once. The top file sets $constraints (this folder) and
# $core_function_period, the functional core clock in ps.
set core_period $core_function_period
set apb_period 10000
set timed_ports all

source [file join $constraints clocks.tcl]
source [file join $constraints derates.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints scan.tcl]

# scan_en and test_mode stay free, so that one layout closes both shift and function.
# They take the budget of the scan ports.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_scan_delay $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls

# test_mode keeps the reset synchronizer's hold on PSLVERR off in scan. It is static, and each sign-off mode
# holds it by case analysis, so its path to the APB port exists only here, where no mode times it.
set_false_path -from [get_ports test_mode] -to [get_ports apb_pslverr]

source [file join $constraints crossings.tcl]
