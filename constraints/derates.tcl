# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view, so they get twice the derate on delays and checks; a run that has not
# loaded the view of one of them passes it by
set macro_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_2048x39 */fakeram_512x8}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells
