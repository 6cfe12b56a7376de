# functional mode. The top file sets $constraints (this folder) and $core_function_period, the functional core
# clock in ps.
set core_period $core_function_period
set apb_period 10000
set timed_ports functional

source [file join $constraints clocks.tcl]

# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints derates.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints scan.tcl]
source [file join $constraints crossings.tcl]
