set out $::env(FLOW_OUT)
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] detail_route.tcl]
read_db $out/cts.odb
set ::clock_tree_built 1
read_mode_constraints
source $::env(KIT_PLATFORM_DIR)/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_R SDF*_SL SDFL* ICG*_R ICG*_SL DFF* DHL* DLL*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(FLOW_ROUTING_LAYERS) $::env(FLOW_ROUTE_ADJUSTMENT)

# global route; what overflow is left is counted for the record
file delete $out/route_congestion.rpt
global_route -allow_congestion -congestion_report_file $out/route_congestion.rpt -verbose
set overflow 0
if {[file exists $out/route_congestion.rpt]} {
  set stream [open $out/route_congestion.rpt]
  set overflow [llength [regexp -all -inline {violation type} [read $stream]]]
  close $stream
}
estimate_parasitics -global_routing
stage_report global_route $out/global_route_timing.txt

# repair on the global routes, in both modes at both corners. The slew margin covers what extraction adds to
# long nets over the global-route estimate.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_report repaired_route $out/repaired_route_timing.txt

# fill, then detailed route
fill_rows
set markers [route_details $out/route_drc.rpt]
check_antennas -report_file $out/antenna.rpt
set stream [open $out/route_summary.txt w]
puts $stream "global route overflow: $overflow gcells\nrouter markers: $markers"
close $stream

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def

extract_parasitics -ext_model_file $::env(KIT_PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
stage_report routed $out/routed_timing.txt
report_clock_skew
report_design_area
