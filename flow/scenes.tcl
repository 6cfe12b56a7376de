# both corners and both modes, as sign-off times them; slow and fast are the functional scenes
foreach lib [concat $::env(FLOW_LIBS_SS) $::env(FLOW_LIBS_FF)] {
  read_liberty $lib
}
set_mode func
define_scene slow -mode func -liberty $::env(FLOW_LIBS_SS)
define_scene fast -mode func -liberty $::env(FLOW_LIBS_FF)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(FLOW_LIBS_SS)
define_scene shift_fast -mode shift -liberty $::env(FLOW_LIBS_FF)

# port budgets follow the tree once it is built
proc read_mode_constraints {} {
  foreach mode {shift func} {
    set_mode $mode
    read_sdc $::env([string toupper FLOW_${mode}_SDC])
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}
