set out $::env(FLOW_OUT)
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] detail_route.tcl]
read_db $out/final.odb
set ::clock_tree_built 1
read_mode_constraints
source $::env(KIT_PLATFORM_DIR)/setRC.tcl
read_spef $out/final.spef

set block [ord::get_db_block]
set setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
set hold_margin $::env(FLOW_ECO_HOLD_MARGIN)

# what is left on the extracted layout, in both modes at SS and FF
proc eco_findings {} {
  global setup_margin hold_margin
  set findings {}
  foreach scene {slow fast shift_slow shift_fast} {
    set setup [worst_slack max $scene]
    set hold [worst_slack min $scene]
    if {$setup < $setup_margin} {
      lappend findings "setup $scene $setup ps"
    }
    if {$hold < $hold_margin} {
      lappend findings "hold $scene $hold ps"
    }
  }
  foreach {check count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                                fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
      lappend findings "$check $count violations"
    }
  }
  return $findings
}

stage_report eco_before $out/eco_before_timing.txt
set findings [eco_findings]
set lines [list "eco: setup margin $setup_margin ps, hold margin $hold_margin ps"]

if {[llength $findings] == 0} {
  lappend lines "eco: nothing to fix at SS or FF in func or shift; the routed database is passed on unchanged" "changed 0"
  set stream [open $out/eco.txt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  exit
}
foreach finding $findings {
  lappend lines "eco: before, $finding"
}

# cells as they stand, so that only new and resized cells move and only their nets are rerouted
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_R SDF*_SL SDFL* ICG*_R ICG*_SL DFF* DHL* DLL*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(FLOW_ROUTING_LAYERS) $::env(FLOW_ROUTE_ADJUSTMENT)

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# legalize the new and resized cells around the others, which are held where they are
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# the nets of every cell that is new, resized or moved lose their wires, and only they are routed again
set touched_cells 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

fill_rows
set markers [route_details $out/eco_drc.rpt]

write_db $out/eco.odb.new
write_def $out/eco.def.new
extract_parasitics -ext_model_file $::env(KIT_PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco.spef.new
read_spef $out/eco.spef.new
stage_report eco_after $out/eco_after_timing.txt

set after [eco_findings]
lappend lines "eco: $touched_cells cells new, resized or moved, [dict size $touched_nets] nets rerouted, router markers $markers"
if {[llength $after] == 0} {
  lappend lines "eco: after, nothing left to fix"
}
foreach finding $after {
  lappend lines "eco: after, $finding"
}
lappend lines "changed 1"
foreach suffix {odb def spef} {
  file rename -force $out/eco.$suffix.new $out/eco.$suffix
}
set stream [open $out/eco.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
