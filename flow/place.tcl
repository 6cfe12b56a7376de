set out $::env(FLOW_OUT)
read_db $out/pdn.odb
foreach lib $::env(FLOW_LIBS_SS) {
  read_liberty $lib
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# every object that a constraint names must exist
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(FLOW_SDC)} read_error]
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
if {$read_failed} {
  error "constraints: $read_error"
}
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraint: $line"
  }
}

source $::env(KIT_PLATFORM_DIR)/setRC.tcl

# the platform's weak cells stay out; flops and clock gates stay LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_R SDF*_SL SDFL* ICG*_R ICG*_SL DFF* DHL* DLL*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# macros fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} grid_error]} {
    lappend failures "power grid $net_name: $grid_error"
  }
}

# first placement, for the chain order
set density $::env(FLOW_PLACE_DENSITY)
global_placement -timing_driven -routability_driven -density $density

proc chain_length {} {
  set length 0
  foreach inst [$::block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [[$si getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_box [[$iterm getInst] getBBox]
        set length [expr {$length + abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]
      }
    }
  }
  return [expr {double($length) / $::dbu}]
}

proc total_length {} {
  set length 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] > 1} {
      set length [expr {$length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
  }
  return [expr {double($length) / $::dbu}]
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# the chains are short wires by construction; place again only if they added much
set scan_length [chain_length]
set design_length [total_length]
set scan_share [expr {100.0 * $scan_length / $design_length}]
puts [format "scan chains: %.0f um of %.0f um (%.1f%%)" $scan_length $design_length $scan_share]
set replaced 0
if {$scan_share > 5.0} {
  global_placement -incremental -timing_driven -routability_driven -density $density
  set replaced 1
}

# slew, load and setup repair, once the chains load the flops
estimate_parasitics -placement
puts [format "setup before repair: worst %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_design
repair_timing -setup

# timing at SS
estimate_parasitics -placement
set report $out/placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report
set worst [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "setup: worst %.1f ps, total %.1f ps" $worst $tns]

report_design_area

# every endpoint constrained
sta::redirect_string_begin
check_setup -verbose
set setup_messages [string trim [sta::redirect_string_end]]
puts $setup_messages

# an asynchronous pin that a set_max_delay bounds has no input delay by design, but a timed path
proc has_timed_path {direction object} {
  sta::redirect_string_begin
  report_checks $direction $object -format end
  set paths [sta::redirect_string_end]
  return [regexp {[-0-9.]+\s+\(?(MET|VIOLATED)} $paths]
}
set warning ""
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$warning eq ""} {
    lappend failures "check_setup: $line"
    continue
  }
  set port [get_ports -quiet $name]
  set pin [get_pins -quiet $name]
  if {$port ne "" && [regexp {input} $warning] && [has_timed_path -from $port]} {
    continue
  }
  if {$pin ne "" && [regexp {endpoint} $warning] && [has_timed_path -to $pin]} {
    continue
  }
  lappend failures "check_setup: $warning $name"
}

# trial global route for overflow, the corridor under the delay line above all
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

set delay_box ""
set stores {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set delay_box [$inst getBBox]
  } elseif {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend stores $inst
  }
}

# wires crossing the middle of each corridor, against the tracks there
set stream [open $out/corridor.txt w]
if {$delay_box eq ""} {
  set stores {}
}
foreach store $stores {
  set box [$store getBBox]
  set x1 [expr {max([$box xMin], [$delay_box xMin])}]
  set x2 [expr {min([$box xMax], [$delay_box xMax])}]
  if {$x1 >= $x2} {
    continue
  }
  set y1 [$box yMax]
  set y2 [$delay_box yMin]
  set middle_x [expr {($x1 + $x2) / 2}]
  set middle_y [expr {($y1 + $y2) / 2}]
  puts $stream [format "corridor %s x %.2f-%.2f y %.2f-%.2f" [$store getName] \
    [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks 0
    foreach track [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
      if {$horizontal ? ($track > $y1 && $track < $y2) : ($track > $x1 && $track < $x2)} {
        incr tracks
      }
    }
    set crossings 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne $layer_name} {
          continue
        }
        set guide_box [$guide getBox]
        if {$horizontal} {
          if {[$guide_box xMin] < $middle_x && [$guide_box xMax] > $middle_x && [$guide_box yMax] > $y1 && [$guide_box yMin] < $y2} {
            incr crossings
          }
        } elseif {[$guide_box yMin] < $middle_y && [$guide_box yMax] > $middle_y && [$guide_box xMax] > $x1 && [$guide_box xMin] < $x2} {
          incr crossings
        }
      }
    }
    puts $stream [format "  %s %s: %d wires on %d tracks (%.0f%%)" $layer_name [expr {$horizontal ? "across" : "along"}] \
      $crossings $tracks [expr {$tracks ? 100.0 * $crossings / $tracks : 0}]]
  }
}
set overflow_markers 0
if {[file exists $out/congestion.rpt]} {
  set report_stream [open $out/congestion.rpt]
  set congestion [read $report_stream]
  close $report_stream
  set overflow_markers [llength [regexp -all -inline {violation type} $congestion]]
  if {$overflow_markers == 0 && [string trim $congestion] ne ""} {
    error "congestion report [file tail $out]/congestion.rpt could not be read"
  }
}
puts $stream "congested gcells in the whole design: $overflow_markers"
close $stream
set stream [open $out/corridor.txt]
puts [read $stream]
close $stream

# threshold-voltage mix after placement
set vt_count [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
    incr cell_count
  }
}
puts [format "cells: %d, SLVT %.1f%%, RVT %.1f%%, LVT %.1f%%" $cell_count \
  [expr {100.0 * [dict get $vt_count SL] / $cell_count}] [expr {100.0 * [dict get $vt_count R] / $cell_count}] \
  [expr {100.0 * [dict get $vt_count L] / $cell_count}]]

if {$failures ne ""} {
  write_def $out/placed_failed.def
  puts [join $failures \n]
  error "[llength $failures] placement checks failed"
}
write_db $out/placed.odb
write_def $out/placed.def
