set out $::env(FLOW_OUT)
read_db $out/swapped.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps that the tall outline sets otherwise (width, spacing, pitch and offset in um); the defaults are the
# strip's
proc strap_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# rails, straps over cells and macros, and the mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 carries little signal wiring, so its straps are twice as dense as M6's for more V6 cuts. The tall
# outline sets wider straps on M7 to M9 (width, spacing, pitch and offset in um), because at its worst bump
# phase each rail has only three bumps.
lassign [strap_setting FLOW_PDN_M7 {0.288 0.096 2.7 1.35}] m7_width m7_spacing m7_pitch m7_offset
lassign [strap_setting FLOW_PDN_M8_M9 {1.6 1.0 5.4 1.0}] top_width top_spacing top_pitch top_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# cut pitches widened to meet the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins are M4 stripes across the macro: M5 crosses them upright, M6 once turned. The upright
# macros get M5 straps of their own, twice as dense and nearly twice as wide as the core's, because a 0.12 um
# strap takes only two V5 cuts and those vias set most of a table's drop. The tall outline adds M6 straps of
# their own over the macros.
proc upright_macro_straps {grid m6} {
  lassign [strap_setting FLOW_PDN_MACRO_M5 {0.216 1.134 2.7 0.6}] m5_width m5_spacing m5_pitch m5_offset
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  if {$m6 ne ""} {
    lassign $m6 m6_width m6_spacing m6_pitch m6_offset
    add_pdn_stripe -grid $grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  }
}

# the tables may take denser M6 straps than the other macros: they stand against the side edges, where no
# signal crosses them, while the central column's macros carry the wiring between the lanes on M6
set table_m6 [strap_setting FLOW_PDN_TABLE_M6 {}]
if {$table_m6 ne ""} {
  define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
  upright_macro_straps tables $table_m6
}

define_pdn_grid -name macros_upright -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
upright_macro_straps macros_upright [strap_setting FLOW_PDN_MACRO_M6 {}]

define_pdn_grid -name macros_turned -voltage_domains CORE -macro -default \
  -orient {R90 R270 MXR90 MYR90} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros_turned -layers {M4 M6}

pdngen

# every supply pin on its net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# micro-bump sites: a 50 um array, rails alternating in both directions. Each axis takes the symmetric phase,
# a site or a gap on the die's centre line, that puts more sites inside the die. Along the strip that stands
# the outer columns just inside the east and west edges, over the end clusters, with pads that reach over to
# the neighbours. Only the straps inside the die are fed.
set bump_pitch [expr {50 * $dbu}]
set pad_half [expr {8 * $dbu}]
set die [$block getDieArea]

proc bump_sites {low high pitch} {
  set centre [expr {($low + $high) / 2.0}]
  set reach [expr {($centre - $low) / $pitch}]
  set on_site [expr {2 * int(floor($reach)) + 1}]
  set on_gap [expr {2 * int(floor($reach + 0.5))}]
  set count [expr {max($on_site, $on_gap)}]
  return [list [expr {round($centre - ($count - 1) * $pitch / 2.0)}] $count]
}

lassign [bump_sites [$die xMin] [$die xMax] $bump_pitch] first_x columns
lassign [bump_sites [$die yMin] [$die yMax] $bump_pitch] first_y rows

# a slice whose pitch on the chip is no whole number of bump pitches meets the array at another phase in each
# place. FLOW_BUMP_SHIFT moves the array by x and y um from the symmetric phase, to feed the grid at a chosen
# phase; sites move in or out at the edges, and each site keeps its rail.
set rail_parity ""
if {[info exists ::env(FLOW_BUMP_SHIFT)] && $::env(FLOW_BUMP_SHIFT) ne ""} {
  lassign $::env(FLOW_BUMP_SHIFT) shift_x shift_y
  set steps {}
  foreach first [list $first_x $first_y] shift [list $shift_x $shift_y] low [list [$die xMin] [$die yMin]] \
          high [list [$die xMax] [$die yMax]] {
    set origin [expr {$first + round($shift * $dbu)}]
    set back [expr {int(floor(double($origin - $low) / $bump_pitch))}]
    set start [expr {$origin - $back * $bump_pitch}]
    lappend steps $back $start [expr {int(floor(double($high - $start) / $bump_pitch)) + 1}]
  }
  lassign $steps back_x first_x columns back_y first_y rows
  set rail_parity [expr {($back_x + $back_y) % 2}]
}

# feed points: crossings of the rail's M8 and M9 straps under each pad
proc strap_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set sources {}
set bump_list {}
foreach net_name {VDD VSS} {
  set m8_boxes($net_name) [strap_boxes $net_name M8]
  set m9_boxes($net_name) [strap_boxes $net_name M9]
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set net_name [expr {($row + $column + ($rail_parity eq "" ? 0 : $rail_parity)) % 2 ? "VSS" : "VDD"}]
    set points 0
    foreach m9 $m9_boxes($net_name) {
      lassign $m9 m9_x1 m9_y1 m9_x2 m9_y2
      set centre_x [expr {($m9_x1 + $m9_x2) / 2}]
      if {abs($centre_x - $x) > $pad_half} {
        continue
      }
      foreach m8 $m8_boxes($net_name) {
        lassign $m8 m8_x1 m8_y1 m8_x2 m8_y2
        set centre_y [expr {($m8_y1 + $m8_y2) / 2}]
        if {abs($centre_y - $y) > $pad_half || $centre_x < $m8_x1 || $centre_x > $m8_x2 || $centre_y < $m9_y1 || $centre_y > $m9_y2} {
          continue
        }
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
        incr points
      }
    }
    if {$points == 0 && $rail_parity eq ""} {
      error "no $net_name strap crossing under the bump at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
    if {$points > 0} {
      lappend bump_list [format "%s %.3f %.3f" $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

set stream [open $out/bumps.txt w]
puts $stream [join $bump_list \n]
close $stream
set stream [open $out/power_sources.toml w]
puts $stream "# generated by flow/pdn.tcl: feed points under the micro-bumps"
puts $stream {[power]}
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $stream
puts "bumps: [llength $bump_list] in $rows rows of $columns"

write_db $out/pdn.odb
write_def $out/pdn.def
