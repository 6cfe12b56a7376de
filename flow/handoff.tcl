set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)

# cell libraries for the timing views only
if {[info exists ::env(HANDOFF_LIBS)]} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)

# {port clock_pin check edge} to time of each port at zero slews, each against its worst end of that clock: the
# setup and hold requirement behind an input pin, with the port's own arrival taken off, and the late and early
# arrival at an output. Ends under a max delay exception (the resets and the scan ports) are left out, since the
# exception's required time leaves out the clock's latency that the model's arcs hold.
proc port_timing {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_property $clock sources]
  }
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {$port in $clock_ports} continue
    set input [expr {[get_property $port direction] eq "input"}]
    foreach edge {rise fall} {
      foreach delay {max min} {
        set check [expr {$input ? ($delay eq "max" ? "setup" : "hold") : ($delay eq "max" ? "late" : "early")}]
        set ends [find_timing_paths -${edge}_[expr {$input ? "from" : "to"}] $port -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          if {[$end is_unconstrained] || [$end is_path_delay]} continue
          set clock [get_property $end endpoint_clock]
          set arrival [get_property $end arrival]
          if {$input} {
            set behind [expr {$arrival - [get_property [lindex [get_property $end points] 0] arrival]}]
            set required [get_property $end required]
            set time [expr {$delay eq "max" ? $behind - $required : $required - $behind}]
          } else {
            set time $arrival
          }
          set key [list [get_full_name $port] [get_full_name [lindex [get_property $clock sources] 0]] $check $edge]
          if {[dict exists $found $key]} {
            set held [dict get $found $key]
            if {$check eq "early" ? $time >= $held : $time <= $held} continue
          }
          dict set found $key $time
        }
      }
    }
  }
  return $found
}

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out
  }

  netlist {
    # taps, fill and decaps carry no logic
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out
  }

  spef {
    extract_parasitics -ext_model_file $::env(KIT_PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out
  }

  model {
    # one corner a session, because with several loaded every view gets the slow clock-to-output
    set ::clock_tree_built 1
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    set cell $::env(HANDOFF_CELL)
    set library ${cell}_$::env(HANDOFF_CORNER)
    write_timing_model -library_name $library -cell_name $cell $out

    # the ports' own timing with the derates and without, and the model once more without them, so that the
    # post-processing adds to each arc the on-chip variation that the writer left out
    set derated [port_timing]
    unset_timing_derate
    write_timing_model -library_name $library -cell_name $cell $::env(HANDOFF_NOMINAL)
    set nominal [port_timing]
    set table [open $::env(HANDOFF_PORTS) w]
    puts $table "port\tclock\tcheck\tedge\tderated\tnominal"
    if {[lsort [dict keys $derated]] ne [lsort [dict keys $nominal]]} {
      error "the ports' paths with the derates and without them end at other clocks"
    }
    dict for {key time} $derated {
      puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" {*}$key $time [dict get $nominal $key]]
    }
    close $table
  }

  sdc {
    # both corners, as the flow times the routed layout, so that each port budget names the same register
    set_mode $::env(HANDOFF_MODE)
    define_scene slow -mode $::env(HANDOFF_MODE) -liberty $::env(FLOW_LIBS_SS)
    define_scene fast -mode $::env(HANDOFF_MODE) -liberty $::env(FLOW_LIBS_FF)
    set ::clock_tree_built 1
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -mode $::env(HANDOFF_MODE) $out
  }

  default {
    error "unknown hand-off view $view"
  }
}
