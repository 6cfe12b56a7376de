# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view, so they get a derate of their own on delays and checks: 10% by default,
# and what a top file sets in $macro_derate_percent. A run that has not loaded the view of one of them passes it by.
if {![info exists macro_derate_percent]} {
  set macro_derate_percent 10
}
set macro_early [expr {1.0 - $macro_derate_percent / 100.0}]
set macro_late [expr {1.0 + $macro_derate_percent / 100.0}]
set macro_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_2048x39 */fakeram_512x8}]
set_timing_derate -early $macro_early -cell_delay $macro_cells
set_timing_derate -late $macro_late -cell_delay $macro_cells
set_timing_derate -early $macro_late -cell_check $macro_cells
set_timing_derate -late $macro_late -cell_check $macro_cells
