# releases 1.0 and 1.1 and the tall derivative: the core clock at 1.0625 GHz
set constraints [file dirname [file normalize [info script]]]
set core_function_period 941
source [file join $constraints flow_mode.tcl]
