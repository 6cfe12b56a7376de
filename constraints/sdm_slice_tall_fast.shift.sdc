# the faster grade: the core clock at 1.2 GHz
set constraints [file dirname [file normalize [info script]]]
set core_function_period 833
source [file join $constraints shift_mode.tcl]
