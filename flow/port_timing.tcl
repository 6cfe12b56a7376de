set side $::env(PORTS_SIDE)
set out $::env(PORTS_OUT)
file mkdir $out

foreach lef $::env(PORTS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)

switch $side {
  flat {
    # the sign-off's parasitics and functional constraints, derates and all
    set ::clock_tree_built 1
    read_spef $::env(PORTS_SPEF)
    read_sdc $::env(PORTS_SDC)
    set_propagated_clock [all_clocks]
  }

  view {
    # The flat run's constraints, its port delays counted from the clock edge at the view's pins. The clock ports
    # keep their driving cells and the top has no tree, so the view's clock pins see the arrival and slew that the
    # flat run's clock ports see, and the tool reads the view's own insertion from its arcs. Derates stay on the
    # drivers outside and are taken off the view.
    read_sdc $::env(PORTS_SDC)
    set view [get_lib_cells */$::env(PORTS_CELL)]
    foreach bound {-early -late} {
      set_timing_derate $bound -cell_delay 1.0 $view
      set_timing_derate $bound -cell_check 1.0 $view
    }
  }

  default {
    error "unknown side $side"
  }
}

# worst slack of each port's own paths. Paths under a max delay exception (the resets, scan and the crossings
# between the clocks) carry no port budget and are passed over.
proc port_slack {port delay} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    if {[$end is_path_delay] || [$end is_unconstrained]} continue
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set clock [get_property $end endpoint_clock]
      set worst [list $slack [get_full_name [get_property $end endpoint]] [expr {$clock eq "" ? "-" : [get_name $clock]}]]
    }
  }
  return $worst
}

set report [open $out/slack.tsv w]
puts $report "port\tdelay\tslack\tendpoint\tclock"
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property $clock sources]
}
foreach port [concat [all_inputs] [all_outputs]] {
  if {$port in $clock_ports} continue
  foreach delay {max min} {
    set worst [port_slack $port $delay]
    if {$worst eq ""} {
      puts $report "[get_full_name $port]\t$delay\t-\t-\t-"
    } else {
      lassign $worst slack endpoint clock
      puts $report [format "%s\t%s\t%.3f\t%s\t%s" [get_full_name $port] $delay $slack $endpoint $clock]
    }
  }
}
close $report

if {$side eq "flat"} {
  # the port delays as the constraints set them, and the clock arrival at each reference register, early and late
  write_sdc -no_timestamp $out/constraints.sdc
  set references [open $out/references.tsv w]
  puts $references "clock\tpin\tearly\tlate"
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
      error "no reference register for [get_name $clock]"
    }
    set pin [lindex $words $index+1]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of [get_name $clock] at [get_full_name $pin]: $text"
    }
    puts $references "[get_name $clock]\t[get_full_name $pin]\t$early\t$late"
  }
  close $references
}
