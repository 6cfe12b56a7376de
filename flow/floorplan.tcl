source [file join [file dirname [info script]] scan_cells.tcl]

set out $::env(FLOW_OUT)

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(KIT_MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS_SS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design sdm_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {int(round(double($value) / $step)) * $step}]
}

proc snap_down {value step offset} {
  return [expr {int(floor(double($value - $offset) / $step)) * $step + $offset}]
}

proc snap_up {value step offset} {
  return [expr {int(ceil(double($value - $offset) / $step)) * $step + $offset}]
}

# area of the scanned netlist
set cell_area 0
set macro_area 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flop_count
    set twin_master [[ord::get_db] findMaster [lindex $twin 0]]
    if {$twin_master eq "NULL"} {
      error "no scan twin [lindex $twin 0] in the libraries for [$inst getName]"
    }
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    if {[lindex $twin 1]} {
      set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
      set area [expr {$area + double([$inverter getWidth]) * [$inverter getHeight] / $dbu / $dbu}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# macros by master and instance name
set tables {}
set stores {}
set delay_line ""
set banks {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq "fakeram7_128x64" && [regexp {g_lane\\?\[([0-9])\\?\]\.u_table_([xy]_[iq])\.u_ram\.u_macro$} $name -> lane table]} {
    dict set tables $lane $table $inst
  } elseif {$master_name eq "fakeram_256x64" && [regexp {^u_count_([xy]_[iq])\.u_ram\.u_macro$} $name -> store]} {
    dict set stores $store $inst
  } elseif {$master_name eq "fakeram7_2048x39" && $name eq "u_delay.u_ram.u_macro"} {
    set delay_line $inst
  } elseif {$master_name eq "fakeram_512x8" &&
            [regexp {^u_delay\.u_ram\.g_bank\\?\[([0-9])\\?\]\.g_macro\\?\[([0-9])\\?\]\.u_macro$} $name -> bank slice]} {
    dict set banks $bank $slice $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master_name) has no place in the floorplan"
  }
}
set lanes [llength [dict keys $tables]]
if {($delay_line eq "") == ([dict size $banks] == 0) || [dict size $stores] != 4 || $lanes < 1 || $lanes > 2} {
  error "expected the delay line or its banks, 4 count stores and the tables of 1 or 2 lanes"
}
foreach bank [dict keys $banks] {
  if {[dict size $banks] != 4 || [dict size [dict get $banks $bank]] != 5} {
    error "expected 4 banks of 5 delay line macros"
  }
}
foreach lane [dict keys $tables] {
  if {[dict size [dict get $tables $lane]] != 4} {
    error "lane $lane has [dict size [dict get $tables $lane]] tables, not 4"
  }
}

# outline from the starting utilization
set utilization 0.52
set aspect 4.0
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_target / $aspect) * $dbu}] $row_height]

# the tall outline stands the delay line upright. Its height is the delay line's, a halo and a pin channel
# under it, taken up to a whole number of the grid's 5.4 um strap pitch so that the horizontal straps lie
# alike at both edges; the width then follows from the utilization.
set outline strip
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
  set outline $::env(FLOW_OUTLINE)
}
set halo [expr {4 * $row_height}]
set channel [snap [expr {4.0 * $dbu}] $site_width]
set strap_pitch [expr {round(5.4 * $dbu)}]
if {$outline eq "tall"} {
  set column_height [expr {[[$delay_line getMaster] getHeight] + $halo + $channel}]
  set core_height [expr {int(ceil(double($column_height) / $strap_pitch)) * $strap_pitch}]
  if {$core_height % $row_height} {
    error "tall core height [um $core_height] um is not a whole number of rows"
  }
} elseif {$outline ne "strip"} {
  error "FLOW_OUTLINE is $outline, not strip or tall"
}
set core_width [expr {int(ceil($core_target * $dbu * $dbu / $core_height / $site_width)) * $site_width}]

# the outline is frozen at RTL freeze: the core size set in the flow settings wins over the one just computed
if {[info exists ::env(FLOW_CORE_SIZE)] && $::env(FLOW_CORE_SIZE) ne ""} {
  lassign $::env(FLOW_CORE_SIZE) frozen_width frozen_height
  puts "floorplan: core computed [format %.3f [um $core_width]] x [format %.3f [um $core_height]] um, frozen $frozen_width x $frozen_height um"
  set core_width [snap [expr {round($frozen_width * $dbu)}] $site_width]
  set core_height [snap [expr {round($frozen_height * $dbu)}] $row_height]
}

# the margin holds the pins, and keeps rows and tracks in step with the origin
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$margin + $core_width}]] [um [expr {$margin + $core_height}]]]
source $::env(KIT_PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
set core_centre [expr {($core_llx + $core_urx) / 2}]

# signal pins of every macro master sit at y = 12 nm modulo the 48 nm M4 pitch
set m4_pitch 48
set m5_pitch 48
set m5_offset 12

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# west end faces east (MY), east end faces west (R0)
proc place_row {insts y side} {
  global core_llx core_urx channel
  if {$side eq "west"} {
    set x $core_llx
    foreach inst $insts {
      place_at $inst $x $y MY
      set x [expr {$x + [[$inst getMaster] getWidth] + $channel}]
    }
    return $x
  }
  set x $core_urx
  foreach inst $insts {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    place_at $inst $x $y R0
    set x [expr {$x - $channel}]
  }
  return [expr {$x + $channel}]
}

# the count stores can be turned (R270, pins north) where the corridor under the delay line does not route
set turn_stores [expr {[info exists ::env(FLOW_TURN_COUNT_STORES)] && $::env(FLOW_TURN_COUNT_STORES)}]

if {$outline eq "strip"} {
  set table_height [[[dict get $tables 0 x_i] getMaster] getHeight]
  set north_y [snap_down [expr {$core_ury - $table_height}] $m4_pitch 0]
  set south_y [snap_up $core_lly $m4_pitch 0]
  set east_lane [expr {$lanes - 1}]

  set west_north_end [place_row [list [dict get $tables 0 x_i] [dict get $tables 0 x_q]] $north_y west]
  set west_south [list [dict get $tables 0 y_i] [dict get $tables 0 y_q]]
  set east_south [list [dict get $tables $east_lane y_i] [dict get $tables $east_lane y_q]]
  if {$lanes == 1} {
    set west_south [list [dict get $tables 0 y_i]]
    set east_south [list [dict get $tables 0 y_q]]
  }
  if {!$turn_stores} {
    lappend west_south [dict get $stores x_i] [dict get $stores x_q]
    lappend east_south [dict get $stores y_i] [dict get $stores y_q]
  }
  set west_south_end [place_row $west_south $south_y west]
  set east_south_start [place_row $east_south $south_y east]
  set east_north_start $core_urx
  if {$lanes == 2} {
    set east_north_start [place_row [list [dict get $tables 1 x_i] [dict get $tables 1 x_q]] $north_y east]
  }

  if {$turn_stores} {
    set store_width [[[dict get $stores x_i] getMaster] getHeight]
    set store_y [snap_up $core_lly $m4_pitch 0]
    set x $west_south_end
    foreach store {x_i x_q} {
      place_at [dict get $stores $store] $x $store_y R270
      set x [expr {$x + $store_width + $channel}]
    }
    set west_south_end $x
    set x $east_south_start
    foreach store {y_i y_q} {
      set x [expr {$x - $channel - $store_width}]
      place_at [dict get $stores $store] $x $store_y R270
    }
    set east_south_start $x
  }

  set delay_arrangement turned
  if {[info exists ::env(FLOW_DELAY_LINE)] && $::env(FLOW_DELAY_LINE) ne ""} {
    set delay_arrangement $::env(FLOW_DELAY_LINE)
  }
  if {$delay_arrangement eq "banks"} {
    set delay_master [[ord::get_db] findMaster fakeram7_2048x39]
    if {$delay_master eq "NULL"} {
      error "the banks keep the pin spans of the turned delay line's slot, which needs the fakeram7_2048x39 view"
    }
  } else {
    set delay_master [$delay_line getMaster]
  }
  set delay_length [$delay_master getHeight]
  set delay_depth [$delay_master getWidth]

  # slot of the delay line turned with its pins south, centred, pins on M5 tracks
  set pin_offset [expr {($delay_length - 12) % $m5_pitch}]
  set delay_x [snap_down [expr {$core_centre - $delay_length / 2}] $m5_pitch [expr {($m5_offset - $pin_offset + $m5_pitch) % $m5_pitch}]]
  set delay_slot [list $delay_x [expr {$delay_x + $delay_length}]]

  switch $delay_arrangement {
    turned {
      set delay_y [snap_down [expr {$core_ury - $delay_depth}] $m4_pitch 0]
      place_at $delay_line $delay_x $delay_y R90
    }
    banks {
      # one row of 20 upright macros at the north edge, in the span between the south rows' pin channels, so
      # that no 42 um macro faces another across the strip. Each bank's five stand side by side. The row begins
      # with a macro whose pins face east (R180) and ends with one whose pins face west (MX), with back-to-back
      # pairs between them, so that every pin edge faces another across one of ten equal channels and no pin
      # faces the open core. Flipped, the macros have their clock, enable and address pins at the south end,
      # next to the bank gates and the rows under the row of macros.
      set bank_master [[dict get $banks 0 0] getMaster]
      set bank_width [$bank_master getWidth]
      set bank_count [expr {4 * 5}]
      set bank_channels [expr {$bank_count / 2}]
      set bank_span [expr {$east_south_start - $channel - $west_south_end}]
      set bank_channel [expr {int(floor(double($bank_span - $bank_count * $bank_width) / $bank_channels / $site_width)) * $site_width}]
      if {$bank_channel < $channel} {
        error "the bank row leaves channels of [um $bank_channel] um, under [um $channel] um"
      }
      set x [snap [expr {$west_south_end + ($bank_span - $bank_count * $bank_width - $bank_channels * $bank_channel) / 2}] $site_width]
      set bank_height [$bank_master getHeight]
      set bank_y [snap_down [expr {$core_ury - $bank_height}] $m4_pitch [expr {($bank_height - 12 - 12 + $m4_pitch) % $m4_pitch}]]
      set index 0
      foreach bank {0 1 2 3} {
        foreach slice {0 1 2 3 4} {
          if {$index % 2 == 0} {
            place_at [dict get $banks $bank $slice] $x $bank_y R180
          } else {
            set x [expr {$x + $bank_channel}]
            place_at [dict get $banks $bank $slice] $x $bank_y MX
          }
          set x [expr {$x + $bank_width}]
          incr index
        }
      }
    }
    upright {
      # delay line standing in a trial core, centred at the north edge, pins west on M4 tracks. The core must be
      # tall enough to leave a channel under the halo for the south pins at the centre.
      set delay_x [snap [expr {$core_centre - $delay_depth / 2}] $site_width]
      set delay_y [snap_down [expr {$core_ury - $delay_length}] $m4_pitch 0]
      if {$delay_y - $halo - $core_lly < $channel} {
        error "core height [um $core_height] um leaves no channel under the upright delay line"
      }
      place_at $delay_line $delay_x $delay_y R0
      set delay_slot [list $delay_x [expr {$delay_x + $delay_depth}]]
    }
    default {
      error "FLOW_DELAY_LINE is $delay_arrangement, not turned, upright or banks"
    }
  }
} else {
  # each lane's tables against its side edge, pins inward: the Y pair stacked up from the south corner and the
  # X pair down from the north corner, which halves each corner's load on the grid. Both sides use the same
  # heights, so that the side pins between the pairs line up with a neighbor's.
  if {$lanes != 2} {
    error "the tall outline is laid out for two lanes, not $lanes"
  }
  set gap [snap_up $halo $m4_pitch 0]
  set table_height [[[dict get $tables 0 x_i] getMaster] getHeight]
  set table_rows [dict create \
    y_i [snap_up $core_lly $m4_pitch 0] \
    x_i [snap_down [expr {$core_ury - $table_height}] $m4_pitch 0]]
  dict set table_rows y_q [snap_up [expr {[dict get $table_rows y_i] + $table_height + $gap}] $m4_pitch 0]
  dict set table_rows x_q [snap_down [expr {[dict get $table_rows x_i] - $gap - $table_height}] $m4_pitch 0]
  foreach lane {0 1} {
    foreach table {y_i y_q x_i x_q} {
      set inst [dict get $tables $lane $table]
      set y [dict get $table_rows $table]
      if {$lane == 0} {
        place_at $inst $core_llx $y MY
      } else {
        place_at $inst [expr {$core_urx - [[$inst getMaster] getWidth]}] $y R0
      }
    }
  }

  # central column: the delay line from the north edge with its pins east (MY), the count stores stacked from
  # the south edge with their pins west (R0), and between them a channel for count select and the store updates
  set delay_master [$delay_line getMaster]
  set store_master [[dict get $stores x_i] getMaster]
  set column_channel [expr {2 * $channel}]
  set column_width [expr {[$delay_master getWidth] + $column_channel + [$store_master getWidth]}]
  set delay_x [snap [expr {$core_centre - $column_width / 2}] $site_width]
  set delay_y [snap_down [expr {$core_ury - [$delay_master getHeight]}] $m4_pitch 0]
  if {$delay_y - $halo - $core_lly < $channel} {
    error "core height [um $core_height] um leaves no channel under the delay line"
  }
  place_at $delay_line $delay_x $delay_y MY
  set store_x [snap_up [expr {$delay_x + [$delay_master getWidth] + $column_channel}] $site_width 0]
  set y [snap_up $core_lly $m4_pitch 0]
  foreach store {x_i x_q y_i y_q} {
    if {$y + [$store_master getHeight] > $core_ury} {
      error "count store $store does not fit under the core's north edge"
    }
    place_at [dict get $stores $store] $store_x $y R0
    set y [snap_up [expr {$y + [$store_master getHeight] + $gap}] $m4_pitch 0]
  }

  # spans of the north and south pins: each lane's between its tables and the column, the centre groups over
  # the column's channel
  set table_width [[[dict get $tables 0 x_i] getMaster] getWidth]
  set lane_spans [list \
    [expr {$core_llx + $table_width + $halo}] [expr {$delay_x - $halo}] \
    [expr {$store_x + [$store_master getWidth] + $halo}] [expr {$core_urx - $table_width - $halo}]]
  set centre_span [list [expr {$delay_x + [$delay_master getWidth] + $halo}] [expr {$store_x - $halo}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# rows, end caps and taps
# the power grid keeps the banks' pin channels free of straps, so no row piece as narrow as a channel is kept
set row_options {}
if {[info exists bank_channel]} {
  set row_options [list -row_min_width [um [expr {$bank_channel - 2 * $halo + $site_width}]]]
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [um $halo] \
  -halo_width_y [um $halo] \
  {*}$row_options

# routing channels on the pin sides keep room for wires and a few buffers
set channel_density 50
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  switch $orientation {
    MY -
    R180 {
      set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
    R0 -
    MX {
      set region [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    }
    R90 {
      set region [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]
    }
    R270 {
      set region [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]]
    }
  }
  set region [list [expr {max([lindex $region 0], $core_llx)}] [expr {max([lindex $region 1], $core_lly)}] \
                   [expr {min([lindex $region 2], $core_urx)}] [expr {min([lindex $region 3], $core_ury)}]]
  create_blockage -region [lmap value $region {um $value}] -max_density $channel_density
}

# corridor between the inner count stores and the ends of the delay line
set corridor ""
foreach store [expr {$delay_line eq "" ? {} : {x_q y_q}}] {
  set box [[dict get $stores $store] getBBox]
  set delay_box [$delay_line getBBox]
  if {[$box xMax] > [$delay_box xMin] && [$box xMin] < [$delay_box xMax]} {
    lappend corridor [um [expr {[$delay_box yMin] - [$box yMax]}]]
  }
}

# spare cells, where the settings ask for them
if {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES) ne ""} {
  source [file join [file dirname [info script]] spares.tcl]
}

source [file join [file dirname [info script]] pins.tcl]

set core_area [expr {double($core_width) * $core_height / $dbu / $dbu}]
set figures [list \
  "outline $outline" \
  "netlist $::env(FLOW_NETLIST)" \
  "flops [format %d $flop_count]" \
  "cell_area_um2 [format %.1f $cell_area]" \
  "macro_area_um2 [format %.1f $macro_area]" \
  "core_width_um [format %.3f [um $core_width]]" \
  "core_height_um [format %.3f [um $core_height]]" \
  "core_area_um2 [format %.1f $core_area]" \
  "die_width_um [format %.3f [um $die_width]]" \
  "die_height_um [format %.3f [um $die_height]]" \
  "aspect [format %.2f [expr {double($core_width) / $core_height}]]" \
  "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]" \
  "count_stores_turned $turn_stores" \
  "corridor_um [join $corridor { }]"]
if {[info exists bank_channel]} {
  lappend figures "delay_line banks" "bank_channel_um [format %.3f [um $bank_channel]]"
}
if {[info exists spare_clusters]} {
  lappend figures "spare_clusters [llength $spare_clusters]" "spare_cells $spare_cells" \
    "spare_area_um2 [format %.1f $spare_area]"
}
set stream [open $out/outline.txt w]
puts $stream [join $figures \n]
close $stream
puts [join $figures \n]

write_db $out/floorplan.odb
write_def $out/floorplan.def
