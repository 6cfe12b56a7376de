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
lassign [strap_setting FLOW_PDN_M6 {0.288 0.096 5.4 0.513}] m6_width m6_spacing m6_pitch m6_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# The drop peaks at the strip's ends, farthest from the bumps, so the cells there may get more M5 straps
# between the core's own: the span from either end of the core, then width, spacing, pitch and offset (um).
# Each end starts on the phase of the west end, so that its straps fall between the core's at any core width.
set end_m5 [strap_setting FLOW_PDN_END_M5 {}]
if {$end_m5 ne ""} {
  lassign $end_m5 end_span end_width end_spacing end_pitch end_offset
  set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
  set east_start [expr {$end_offset + $end_pitch * ceil(($core_width - $end_span - $end_offset) / $end_pitch)}]
  foreach start [list $end_offset $east_start] {
    set end_count [expr {int(($end_span - $end_width) / $end_pitch) + 1}]
    add_pdn_stripe -grid core -layer M5 -width $end_width -spacing $end_spacing -pitch $end_pitch \
      -offset $start -number_of_straps $end_count
  }
}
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

# the delay line's bank macros have their supply on M4 stripes across their 4.18 um width only, so each gets one
# VDD and one VSS M5 strap of its own inside that span, whatever the core straps' phase. On its pin side the
# grid's halo reaches half across the channel, which keeps the core's M5 straps out of the channels. On its back
# it has none, because a halo over the macro behind it would cut that macro's own strap.
set bank_m5 [strap_setting FLOW_PDN_BANK_M5 {}]
if {$bank_m5 ne ""} {
  set bank_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_512x8"} {
      set box [$inst getBBox]
      lappend bank_boxes [list [$box xMin] [$box xMax]]
    }
  }
  set bank_boxes [lsort -integer -index 0 $bank_boxes]
  set widest_gap 0
  foreach left [lrange $bank_boxes 0 end-1] right [lrange $bank_boxes 1 end] {
    set widest_gap [expr {max($widest_gap, [lindex $right 0] - [lindex $left 1])}]
  }
  set channel_halo [expr {double($widest_gap / 2) / $dbu}]
  lassign $bank_m5 m5_width m5_spacing m5_pitch m5_offset
  foreach {orientation halo} [list MX [list $channel_halo 1.0 0 1.0] R180 [list 0 1.0 $channel_halo 1.0]] {
    define_pdn_grid -name banks_$orientation -voltage_domains CORE -macro -cells fakeram_512x8 \
      -orient $orientation -halo $halo
    add_pdn_stripe -grid banks_$orientation -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
      -offset $m5_offset -number_of_straps 1
    add_pdn_connect -grid banks_$orientation -layers {M4 M5}
    add_pdn_connect -grid banks_$orientation -layers {M5 M6}
  }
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

# bump sites and their feed points
set sources_generator flow/pdn.tcl
source [file join [file dirname [info script]] bumps.tcl]

write_db $out/pdn.odb
write_def $out/pdn.def
