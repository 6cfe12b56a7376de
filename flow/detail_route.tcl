# fill every row ahead of the detailed route, so that the router sees the decaps' metal. The widest cells go
# first, which keeps the instance count low, and each threshold voltage has its own to match its neighbours.
proc fill_rows {} {
  set fill_cells {}
  foreach vt {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${size}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
}

# detailed route on the signal layers, and the count of the router's markers in its report
proc route_details {report} {
  lassign [split $::env(FLOW_ROUTING_LAYERS) -] bottom_layer top_layer
  detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set markers 0
  if {[file exists $report]} {
    set stream [open $report]
    set markers [llength [regexp -all -inline {violation type} [read $stream]]]
    close $stream
  }
  return $markers
}
