# scan shift mode, with both clocks at 100 MHz. The top file sets $constraints (this folder) and
# $core_function_period, the functional core clock in ps, which bounds the unclocked paths here too.
set core_period 10000
set apb_period 10000
set timed_ports scan

source [file join $constraints clocks.tcl]

# scan shift: every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# scan shift: the reset pins reach the flops past the synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints derates.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints scan.tcl]
source [file join $constraints crossings.tcl]
