# sourced by floorplan.tcl, whose variables it uses

# ports whose names match the patterns, pattern by pattern, bits in ascending order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend matched [list $name $index]
      }
    }
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 1 $matched] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

# spread a group evenly over a span of one edge, on the layer's tracks
proc spread {names edge layer start end} {
  global dbu die_width die_height
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$::block findTrackGrid $tech_layer]
  if {$edge eq "north" || $edge eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set count [llength $names]
  set step [expr {double($end - $start) / $count}]
  set previous ""
  set index 0
  foreach name $names {
    set wanted [expr {$start + ($index + 0.5) * $step}]
    set position [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $wanted) < abs($position - $wanted)} {
        set position $track
      }
    }
    if {$position eq $previous} {
      error "pins of $name and its neighbor fall on one $layer track"
    }
    set previous $position
    switch $edge {
      north {set location [list [um $position] [um $die_height]]}
      south {set location [list [um $position] 0]}
      west {set location [list 0 [um $position]]}
      east {set location [list [um $die_width] [um $position]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set apb_in [ports_matching {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [ports_matching {apb_prdata* apb_pready apb_pslverr}]
set test [ports_matching {scan_en test_mode scan_in* scan_out*}]
# the east edge lists transmit before receive, so that abutted slices face each bit with its own link
set west_neighbor [ports_matching {nbw_rx* nbw_tx*}]
set east_neighbor [ports_matching {nbe_tx* nbe_rx*}]

if {$outline eq "strip"} {
  # west and east edges: the band between the end tables is free of macros
  set free_bottom $core_lly
  set free_top $core_ury
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] > $core_llx + $halo && [$box xMax] < $core_urx - $halo} {
      continue
    }
    if {[$box yMin] <= $core_lly + $halo} {
      set free_bottom [expr {max($free_bottom, [$box yMax] + $halo)}]
    } else {
      set free_top [expr {min($free_top, [$box yMin] - $halo)}]
    }
  }

  spread [lreverse $apb_in] west M4 $free_top $core_ury
  spread $west_neighbor west M4 $free_bottom $free_top
  spread [concat $test $apb_out] west M4 $core_lly $free_bottom
  spread $east_neighbor east M4 $free_bottom $free_top

  # north: samples of each lane beside its end of the delay line, clock and reset at the centre
  lassign $delay_slot delay_low delay_high
  set quarter [expr {($delay_high - $delay_low) / 4}]
  set lane_samples 32
  set west_samples {}
  set east_samples {}
  foreach name [ports_matching {cr_data*}] {
    regexp {\[([0-9]+)\]} $name -> bit
    if {$bit < $lane_samples} {
      lappend west_samples $name
    } else {
      lappend east_samples $name
    }
  }
  spread $west_samples north M5 $west_north_end [expr {$delay_low + $quarter}]
  if {$east_samples ne ""} {
    spread $east_samples north M5 [expr {$delay_high - $quarter}] $east_north_start
  }
  set centre_pitch [expr {8 * $m5_pitch}]
  spread [ports_matching {cr_valid cr_pilot core_clk core_rst_n}] north M5 \
    [expr {$core_centre - 2 * $centre_pitch}] [expr {$core_centre + 2 * $centre_pitch}]

  # south: lane 0 LLRs, valid and decided bits at the centre, lane 1 LLRs
  set lane_bits 72
  set west_llr {}
  set east_llr {}
  foreach name [ports_matching {llr_data*}] {
    regexp {\[([0-9]+)\]} $name -> bit
    if {$bit < $lane_bits} {
      lappend west_llr $name
    } else {
      lappend east_llr $name
    }
  }
  set centre_group [concat [ports_matching {llr_valid}] [ports_matching {dec_bits*}]]
  set south_count [expr {[llength $west_llr] + [llength $centre_group] + [llength $east_llr]}]
  set south_step [expr {double($east_south_start - $west_south_end) / $south_count}]
  set centre_start [expr {$core_centre - [llength $centre_group] * $south_step / 2}]
  set centre_end [expr {$core_centre + [llength $centre_group] * $south_step / 2}]
  spread $west_llr south M5 $west_south_end $centre_start
  spread $centre_group south M5 $centre_start $centre_end
  if {$east_llr ne ""} {
    spread $east_llr south M5 $centre_end $east_south_start
  }
} else {
  # side pins only between the table pairs, where no macro faces the edge. The west groups share the band at
  # one pitch, and the east edge gives its neighbor pins the same span as the west, so that the links of two
  # slices face each other across the channel between them.
  set free_bottom $core_lly
  set free_top $core_ury
  set core_middle [expr {($core_lly + $core_ury) / 2}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || ([$box xMin] > $core_llx + $halo && [$box xMax] < $core_urx - $halo)} {
      continue
    }
    if {[$box yMax] < $core_middle} {
      set free_bottom [expr {max($free_bottom, [$box yMax] + $halo)}]
    } else {
      set free_top [expr {min($free_top, [$box yMin] - $halo)}]
    }
  }
  set west_groups [list [concat $test $apb_out] $west_neighbor [lreverse $apb_in]]
  set west_count [llength [concat {*}$west_groups]]
  set side_step [expr {double($free_top - $free_bottom) / $west_count}]
  set low $free_bottom
  foreach group $west_groups {
    set high [expr {$low + [llength $group] * $side_step}]
    spread $group west M4 $low $high
    if {$group eq $west_neighbor} {
      spread $east_neighbor east M4 $low $high
    }
    set low $high
  }

  # north and south: each lane's samples and LLRs between its tables and the central column, the centre
  # groups over the column's channel
  lassign $lane_spans west_low west_high east_low east_high
  lassign $centre_span centre_low centre_high
  set lane_samples 32
  set lane_bits 72
  foreach {edge ports bits} [list north [ports_matching {cr_data*}] $lane_samples south [ports_matching {llr_data*}] $lane_bits] {
    set west_ports {}
    set east_ports {}
    foreach name $ports {
      regexp {\[([0-9]+)\]} $name -> bit
      if {$bit < $bits} {
        lappend west_ports $name
      } else {
        lappend east_ports $name
      }
    }
    spread $west_ports $edge M5 $west_low $west_high
    spread $east_ports $edge M5 $east_low $east_high
  }
  spread [ports_matching {cr_valid cr_pilot core_clk core_rst_n}] north M5 $centre_low $centre_high
  spread [concat [ports_matching {llr_valid}] [ports_matching {dec_bits*}]] south M5 $centre_low $centre_high
}

# every port has a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
