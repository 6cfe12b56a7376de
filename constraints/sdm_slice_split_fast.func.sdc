# the faster grade in the strip: the core clock at 1.2 GHz, and the SRAMs' typical views derated by 40%, since
# the kit's own LVT flop slows by that much from TT to SS
set constraints [file dirname [file normalize [info script]]]
set core_function_period 833
set macro_derate_percent 40
source [file join $constraints func_mode.tcl]
