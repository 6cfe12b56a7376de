foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

set out $::env(POWER_OUT)
set dump $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
lassign $::env(POWER_WINDOW) window_begin window_end

# macro instances by master
set counts [dict create]
set instances [open [file join $out macro_instances.txt] w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts [$master getName]
    puts $instances "[$inst getName] [$master getName]"
  }
}
close $instances
set stream [open [file join $out macros.txt] w]
dict for {name count} $counts {
  puts $stream "$name $count"
}
close $stream

# whole run
read_vcd -nets -scope $scope $dump
report_power -digits 6 -format json > [file join $out power.json]
report_power -digits 4 > [file join $out power.txt]
report_activity_annotation > [file join $out annotation.txt]
report_power -instances [get_cells *] -digits 6 -format json > [file join $out instances.json]

# the bench's measured window
read_vcd -nets -scope $scope -begin_time $window_begin -end_time $window_end $dump
report_power -digits 6 -format json > [file join $out window.json]
report_power -instances [get_cells *] -digits 6 -format json > [file join $out window_instances.json]

# whole run, without the constraints' load on the outputs
set_load 0 [all_outputs]
read_vcd -nets -scope $scope $dump
report_power -digits 6 -format json > [file join $out unloaded.json]
