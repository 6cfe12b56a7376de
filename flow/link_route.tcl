set dir $::env(LINK_DIR)

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(LINK_LEF)
read_def $dir/pair.def
source $::env(KIT_PLATFORM_DIR)/openRoad/make_tracks.tcl

# the channel's nets alone, on the signal layers of the slices
lassign [split $::env(FLOW_ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS)
global_route -verbose
file delete $dir/route_drc.rpt
detailed_route -output_drc $dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -or_seed 0 -verbose 1

set markers 0
if {[file exists $dir/route_drc.rpt]} {
  set stream [open $dir/route_drc.rpt]
  set markers [llength [regexp -all -inline {violation type} [read $stream]]]
  close $stream
}
set opens [check_wiring]
write_def $dir/routed.def

# length of each link net, in um
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stream [open $dir/route.txt w]
puts $stream "router markers: $markers"
puts $stream "wiring faults: $opens"
foreach net [lsort -dictionary -index 0 [lmap net [$block getNets] {list [$net getName] $net}]] {
  lassign $net name net
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    puts $stream "net $name unrouted"
  } else {
    puts $stream [format "net %s length %.3f" $name [expr {double([$wire getLength]) / $units}]]
  }
}
close $stream

extract_parasitics -ext_model_file $::env(KIT_PLATFORM_DIR)/rcx_patterns.rules
write_spef $dir/channel.spef
