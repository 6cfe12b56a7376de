set dir $::env(LINK_DIR)
set out $::env(LINK_OUT)
set view $::env(LINK_VIEW)
set corner $::env(LINK_CORNER)
file mkdir $out

foreach lib $::env(LINK_LIBS) {
  read_liberty $lib
}

# the pair: two signed-off netlists with their own parasitics, or two timing views
if {$view eq "flat"} {
  read_verilog $::env(LINK_NETLIST)
  read_verilog $dir/pair_flat.v
  link_design slice_pair
  read_spef -path W $::env(LINK_SLICE_SPEF)
  read_spef -path E $::env(LINK_SLICE_SPEF)
} else {
  read_verilog $dir/pair_model.v
  link_design slice_pair
}
read_spef $::env(LINK_CHANNEL_SPEF)

# core clock
create_clock -name core_clk -period $::env(LINK_PERIOD) [get_ports core_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports {W_scan_en E_scan_en W_test_mode E_test_mode}]

# on-chip variation
if {$view eq "flat"} {
  set macro_derate_percent $::env(LINK_MACRO_DERATE)
  source constraints/derates.tcl
} else {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  # the views are taken as written, so their arcs and checks get no derate of their own
  set views [get_lib_cells */$::env(LINK_CELL)]
  if {![llength $views]} {
    error "no view of $::env(LINK_CELL) is loaded"
  }
  foreach type {cell_delay cell_check} {
    set_timing_derate -early 1.0 -$type $views
    set_timing_derate -late 1.0 -$type $views
  }
}

# the links end at the receiving slice's pins, W to E at E's west edge and E to W at W's east edge
set directions {west_to_east E/nbw_rx east_to_west W/nbe_rx}
set checks [expr {$corner eq "ss" ? {setup max hold min} : {hold min}}]
set figures [open $out/figures.txt w]
puts $figures "session $view $corner period $::env(LINK_PERIOD)"
if {$view eq "flat"} {
  puts $figures "macro derate $macro_derate_percent"
}

proc worst_path {delay through} {
  set paths [find_timing_paths -path_delay $delay -through [get_pins $through]]
  if {![llength $paths]} {
    error "no $delay path through $through"
  }
  return [lindex $paths 0]
}

proc link_figures {derates} {
  global directions checks figures out
  foreach {direction pins} $directions {
    foreach {check delay} $checks {
      set path [worst_path $delay "$pins\[*\]"]
      puts $figures [format "figure %s %s %s %.3f %s %s" $derates $check $direction [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks -path_delay $delay -through [get_pins "$pins\[*\]"] -fields {slew cap input_pins} -digits 3 \
        > $out/${derates}_${check}_${direction}.rpt
      for {set bit 0} {$bit < 32} {incr bit} {
        set path [worst_path $delay "$pins\[$bit\]"]
        puts $figures [format "bit %s %s %s %d %.3f" $derates $check $direction $bit [get_property $path slack]]
      }
    }
  }
}

link_figures ocv
unset_timing_derate
link_figures nominal

# the channel's own wire delay from pin to pin, without derates, for the model of the slow corner; rise and fall
# are taken apart because the worst path of a bit may not carry the slower edge
if {$view eq "model"} {
  foreach {direction pins} $directions {
    for {set bit 0} {$bit < 32} {incr bit} {
      set delays {}
      foreach edge {rise_through fall_through} {
        set path [lindex [find_timing_paths -path_delay max -$edge [get_pins "$pins\[$bit\]"]] 0]
        set arrivals {}
        foreach point [get_property $path points] {
          dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        set load "$pins\[$bit\]"
        set driver [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"]]
        lappend delays [expr {[dict get $arrivals $load] - [dict get $arrivals $driver]}]
      }
      puts $figures [format "channel %s %d %.3f" $direction $bit [tcl::mathfunc::max {*}$delays]]
    }
  }
}
close $figures
