source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] detail_route.tcl]

set out $::env(FLOW_OUT)
read_db $::env(ECO1_START)
source $::env(KIT_PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# fill goes, and the global router follows every edit from here on
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(FLOW_ROUTING_LAYERS) $::env(FLOW_ROUTE_ADJUSTMENT)
remove_fillers
global_route -start_incremental

# start cells as they stand
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# patch records from the netlists
set registers {}
set sources [dict create]
set cells {}
set stream [open $::env(ECO1_PATCH)]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    source { dict set sources [lindex $line 1] [lrange $line 2 end] }
    cell { lappend cells [lrange $line 1 end] }
    default { error "unparsed patch record: $line" }
  }
}
close $stream
if {[llength $registers] == 0} {
  error "the patch changes no register"
}

proc escaped {name} {
  string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "instance $name is not in the database"
  }
  return $inst
}

# every net whose pins change loses its wires later
set touched [dict create]
proc attach {iterm net} {
  $iterm connect $net
  dict set ::touched [$net getName] 1
}
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
    $iterm disconnect
  }
  return $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name 1
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    attach $iterm $net
  }
  return $net
}

# an input port as the logic sees it: past single buffers and inverter pairs, never inverted
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name has no net in the database"
  }
  set net [$bterm getNet]
  set chosen $net
  set inverted 0
  while 1 {
    set readers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend readers $iterm
      }
    }
    if {[llength $readers] != 1} {
      break
    }
    set inst [[lindex $readers 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^INV} $master_name]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      break
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
    if {!$inverted} {
      set chosen $net
    }
  }
  return $chosen
}

# new flops first, so that cones can read them
set added_flops {}
foreach record $registers {
  lassign $record name status master
  if {$status ne "added"} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq "" || [lindex $twin 1]} {
    error "register $name ($master) has no scan twin with QN"
  }
  set flop [odb::dbInst_create $block [$db findMaster [lindex $twin 0]] [escaped $name]]
  lappend added_flops $flop
}

# nets of the cones, and the database's nets at their edge
set nets [dict create]
set added_cells {}
proc cone_net {name} {
  global nets sources
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  if {![dict exists $sources $name]} {
    set net [new_net $name]
  } else {
    set origin [dict get $sources $name]
    switch [lindex $origin 0] {
      pin {
        lassign $origin kind inst_name pin_name
        set iterm [[find_inst $inst_name] findITerm $pin_name]
        if {$iterm eq "NULL"} {
          error "$inst_name has no pin $pin_name"
        }
        set net [output_net $iterm $name]
      }
      port {
        set net [port_net [lindex $origin 1]]
        if {[llength [$net getBTerms]] > 0} {
          # the port reaches its logic only through inverters, so the cones get an input buffer of their own
          set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] [escaped "${name}_buffer"]]
          attach [$buffer findITerm A] $net
          set net [new_net $name]
          attach [$buffer findITerm Y] $net
          lappend ::added_cells $buffer
        }
      }
      default {
        error "unknown origin of $name: $origin"
      }
    }
  }
  dict set nets $name $net
  return $net
}

foreach record $cells {
  lassign $record name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    attach $iterm [cone_net $net_name]
  }
  lappend added_cells $inst
}

# data inputs onto the new cones
set old_inputs {}
foreach record $registers {
  lassign $record name status master d_net
  set d [[find_inst $name] findITerm D]
  if {$status eq "changed"} {
    lappend old_inputs [detach $d]
  }
  attach $d [cone_net $d_net]
}

# gates left without a load go, and with them what fed only them, hold buffers included
set removed {}
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc sweep {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![unloaded $net]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_flop $master] || [$master isBlock] || [regexp {^ICG} [$master getName]]} {
      continue
    }
    set inputs {}
    set loaded 0
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$pin isOutputSignal] && ![unloaded $pin_net]} {
        set loaded 1
      } elseif {[$pin isInputSignal]} {
        lappend inputs [$pin_net getName]
      }
    }
    if {$loaded} {
      continue
    }
    lappend ::removed [list [$inst getName] [$master getName]]
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
        detach $pin
      }
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      sweep $input
    }
  }
  set net [$::block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched $net_name
    odb::dbNet_destroy $net
  }
}

foreach net $old_inputs {
  if {$net ne "NULL"} {
    sweep [$net getName]
  }
}
puts "eco1 patch: [llength $added_cells] cells and [llength $added_flops] flops added, [llength $removed] cells removed"

# first positions: each pin pulls towards its driver or, on an output, towards its loads
set new_insts [concat $added_flops $added_cells]
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pulls {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend others [list inst $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others [list port $bterm]
    }
    if {[llength $others] > 0} {
      lappend points $others
    }
  }
  return $points
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set estimate [dict create]
set anchored {}
foreach inst $new_insts {
  set fixed {}
  foreach group [pulls $inst] {
    foreach other $group {
      lassign $other kind object
      if {$kind eq "port"} {
        lappend fixed [port_centre $object]
      } elseif {![dict exists $is_new [$object getName]]} {
        lappend fixed [centre $object]
      }
    }
  }
  if {[llength $fixed] > 0} {
    dict set estimate [$inst getName] [mean_point $fixed]
    lappend anchored [mean_point $fixed]
  }
}
set middle [mean_point $anchored]
foreach inst $new_insts {
  if {![dict exists $estimate [$inst getName]]} {
    dict set estimate [$inst getName] $middle
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set points {}
    foreach group [pulls $inst] {
      set group_points {}
      foreach other $group {
        lassign $other kind object
        if {$kind eq "port"} {
          lappend group_points [port_centre $object]
        } elseif {[dict exists $is_new [$object getName]]} {
          lappend group_points [dict get $estimate [$object getName]]
        } else {
          lappend group_points [centre $object]
        }
      }
      lappend points [mean_point $group_points]
    }
    dict set next [$inst getName] [expr {[llength $points] ? [mean_point $points] : [dict get $estimate [$inst getName]]}]
  }
  set estimate $next
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a new flop takes the leaf clock net and scan enable of the nearest register on its clock in the new netlist
set clock_neighbour [dict create]
foreach record $registers {
  lassign $record name status master d_net
  if {$status ne "added"} {
    continue
  }
  set flop [find_inst $name]
  set here [dict get $estimate [$flop getName]]
  set best ""
  foreach candidate [lrange $record 4 end] {
    set other [find_inst $candidate]
    set gap [distance $here [centre $other]]
    if {$best eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "[$best getName] has no net on $pin"
    }
    attach [$flop findITerm $pin] $net
  }
  dict set clock_neighbour [$flop getName] [$best getName]
  puts "eco1 patch: $name clocked from [[[$best findITerm CLK] getNet] getName] as [$best getName]"
}

foreach inst $new_insts {
  lassign [dict get $estimate [$inst getName]] x y
  $inst setOrient R0
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {int($y - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# legalised around the start cells, which are held where they are
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    continue
  }
  lassign [dict get $start $name] master location orient status
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "start cells moved in legalisation: [lrange $moved 0 9]"
}

# each new flop joins a chain of its clock, ahead of the nearest member
set chains {}
set stream [open $::env(ECO1_CHAINS)]
foreach line [split [read $stream] \n] {
  if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$} $line -> index clock scan_in scan_out length]} {
    lappend chains [list $index $clock $scan_in $scan_out {}]
  } elseif {[regexp {^  (\S+)$} $line -> flop_name]} {
    set last [lindex $chains end]
    lset chains end 4 [concat [lindex $last 4] [list $flop_name]]
  } elseif {$line ne "" && [string index $line 0] ne "#"} {
    error "unparsed chain line: $line"
  }
}
close $stream
set lengths_before {}
foreach chain $chains {
  lappend lengths_before [llength [lindex $chain 4]]
}

proc chain_of {name} {
  set position 0
  foreach chain $::chains {
    set found [lsearch -exact [lindex $chain 4] $name]
    if {$found >= 0} {
      return [list $position $found]
    }
    incr position
  }
  error "$name is on no scan chain"
}

foreach flop $added_flops {
  set name [$flop getName]
  lassign [chain_of [dict get $clock_neighbour $name]] neighbour_chain
  set clock [lindex $chains $neighbour_chain 1]
  set here [centre $flop]
  set best ""
  set chain_number 0
  foreach chain $chains {
    if {[lindex $chain 1] eq $clock} {
      set position 0
      foreach member [lindex $chain 4] {
        set gap [distance $here [centre [find_inst $member]]]
        if {$best eq "" || $gap < $best_gap} {
          set best [list $chain_number $position $member]
          set best_gap $gap
        }
        incr position
      }
    }
    incr chain_number
  }
  lassign $best chain_number position member
  set next [find_inst $member]
  set scan_input [detach [$next findITerm SI]]
  if {$scan_input eq "NULL"} {
    error "$member has no scan input"
  }
  attach [$flop findITerm SI] $scan_input
  attach [$next findITerm SI] [output_net [$flop findITerm QN] "${name}_scan"]
  lset chains $chain_number 4 [linsert [lindex $chains $chain_number 4] $position $name]
  puts "eco1 patch: $name stitched into chain $chain_number ($clock) ahead of $member"
}

set stream [open $out/chains.txt w]
puts $stream "# generated by flow/eco1_patch.tcl: chains in shift order, each flop drives the next from QN"
foreach chain $chains {
  lassign $chain index clock scan_in scan_out flops
  puts $stream "chain $index clock $clock in $scan_in out $scan_out length [llength $flops]"
  foreach flop $flops {
    puts $stream "  $flop"
  }
}
close $stream

# only the touched nets are routed again
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

fill_rows
set markers [route_details $out/patch_drc.rpt]

write_db $out/final.odb
write_def $out/final.def
extract_parasitics -ext_model_file $::env(KIT_PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef

# record for the report
set lines {}
foreach inst $new_insts {
  lappend lines "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  lappend lines "removed [join $entry { }]"
}
foreach chain $chains before $lengths_before {
  lappend lines "chain [lindex $chain 0] [lindex $chain 1] $before [llength [lindex $chain 4]]"
}
lappend lines "rerouted $rerouted" "markers $markers" "moved [llength $moved]"
set stream [open $out/patch_layout.txt w]
puts $stream "# generated by flow/eco1_patch.tcl"
puts $stream [join $lines \n]
close $stream
puts "eco1 patch: $rerouted nets rerouted, router markers $markers"
