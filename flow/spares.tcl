# sourced by floorplan.tcl after the taps and channel blockages, whose variables it uses: spare-cell clusters on
# a grid over the standard-cell area, placed as fixed cells before global placement

set spare_pitch [expr {round($::env(FLOW_SPARES) * $dbu)}]
set spare_reach [expr {$spare_pitch}]

# cluster contents, one list a row from the bottom: kind and instance suffix
set spare_rows {
  {{AND2x2 and} {OR2x2 or} {AO22x1 ao22} {AOI22xp5 aoi22} {OAI22xp5 oai22}}
  {{INVx2 inv0} {INVx2 inv1} {NAND2xp5 nand0} {NAND2xp5 nand1} {TIELOx1 tielo} {NOR2xp33 nor0} {NOR2xp33 nor1}
   {BUFx4f buf}}
  {{SDFHx1 flop} {TIEHIx1 tiehi}}
}

# masters by query: the low-Vt flavour of each kind, as the chains' flops are
set spare_masters {}
foreach row $spare_rows {
  foreach cell $row {
    set kind [lindex $cell 0]
    set lib_cells [get_lib_cells -quiet */${kind}_ASAP7_75t_L]
    if {[llength $lib_cells] == 0} {
      error "spares: no library cell ${kind}_ASAP7_75t_L"
    }
    set master [[ord::get_db] findMaster [get_name [lindex $lib_cells 0]]]
    if {$master eq "NULL"} {
      error "spares: no LEF view of [get_name [lindex $lib_cells 0]]"
    }
    dict set spare_masters $kind $master
  }
}
set spare_row_widths {}
foreach row $spare_rows {
  set width 0
  foreach cell $row {
    incr width [[dict get $spare_masters [lindex $cell 0]] getWidth]
  }
  lappend spare_row_widths $width
}
set spare_width [tcl::mathfunc::max {*}$spare_row_widths]

# rows by their y, each with its free x intervals once taps, halos and channel blockages are taken out
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  set margin_x 0
  set margin_y 0
  if {[[$inst getMaster] isBlock]} {
    set margin_x $halo
    set margin_y $halo
  }
  lappend obstacles [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
                          [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc interval_subtract {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$high <= $a || $low >= $b} {
      lappend result $interval
      continue
    }
    if {$low > $a} {
      lappend result [list $a $low]
    }
    if {$high < $b} {
      lappend result [list $high $b]
    }
  }
  return $result
}

set spare_free {}
set spare_orient {}
set spare_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend spare_segments $y [list [$box xMin] [$box xMax]]
  dict set spare_orient $y [$row getOrient]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x1 y1 x2 y2
    if {$y1 < $y + $row_height && $y2 > $y} {
      set free [interval_subtract $free $x1 $x2]
    }
  }
  foreach interval $free {
    dict lappend spare_free $y $interval
  }
}
set spare_row_ys [lsort -integer [dict keys $spare_segments]]

# left edges at which a row of the given width fits, as intervals on the site grid
proc fitting {y width} {
  global spare_free site_width
  set result {}
  if {![dict exists $spare_free $y]} {
    return {}
  }
  foreach interval [dict get $spare_free $y] {
    lassign $interval a b
    set low [expr {int(ceil(double($a) / $site_width)) * $site_width}]
    set high [expr {int(floor(double($b - $width) / $site_width)) * $site_width}]
    if {$high >= $low} {
      lappend result [list $low $high]
    }
  }
  return $result
}

proc intersect {first second} {
  set result {}
  foreach one $first {
    foreach two $second {
      set low [expr {max([lindex $one 0], [lindex $two 0])}]
      set high [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$high >= $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# nearest legal spot for a cluster centred on (x, y): lower left corner and Manhattan distance, or {}
proc spare_spot {x y limit} {
  global spare_row_ys spare_row_widths spare_width row_height site_width
  set best {}
  set count [llength $spare_row_ys]
  for {set index 0} {$index + 2 < $count} {incr index} {
    set bottom [lindex $spare_row_ys $index]
    if {[lindex $spare_row_ys [expr {$index + 1}]] != $bottom + $row_height ||
        [lindex $spare_row_ys [expr {$index + 2}]] != $bottom + 2 * $row_height} {
      continue
    }
    set dy [expr {abs($bottom + 3 * $row_height / 2 - $y)}]
    if {$dy > $limit} {
      continue
    }
    set lefts [fitting $bottom [lindex $spare_row_widths 0]]
    foreach offset {1 2} {
      set lefts [intersect $lefts [fitting [expr {$bottom + $offset * $row_height}] [lindex $spare_row_widths $offset]]]
    }
    set wanted [expr {int(round(double($x - $spare_width / 2) / $site_width)) * $site_width}]
    foreach interval $lefts {
      lassign $interval low high
      set left [expr {min(max($wanted, $low), $high)}]
      set distance [expr {$dy + abs($left + $spare_width / 2 - $x)}]
      if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $left $bottom $distance]
      }
    }
  }
  return $best
}

# cells of a cluster, placed and fixed, inputs on the cluster's TIELO, the flop clocked by core_clk
set spare_clusters {}
set spare_low_nets {}
proc place_cluster {left bottom} {
  global block spare_rows spare_masters spare_orient spare_free spare_clusters row_height spare_width
  set index [llength $spare_clusters]
  set cluster [format c%02d $index]
  set cells {}
  set y $bottom
  foreach row $spare_rows {
    set x $left
    foreach cell $row {
      lassign $cell kind suffix
      set master [dict get $spare_masters $kind]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
      $inst setOrient [dict get $spare_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend cells $inst
      incr x [$master getWidth]
    }
    set free {}
    foreach interval [dict get $spare_free $y] {
      lappend free {*}[interval_subtract [list $interval] $left $x]
    }
    dict set spare_free $y $free
    incr y $row_height
  }

  set low [odb::dbNet_create $block spare_${cluster}_low]
  set clock [[$block findBTerm core_clk] getNet]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock
      } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    if {[string match *_tielo [$inst getName]]} {
      [$inst findITerm L] connect $low
    }
  }

  # repair leaves the spares alone; the flops stay free, because the tree builder stops on a dont_touch sink
  foreach inst $cells {
    if {![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  lappend spare_clusters [list $cluster [expr {$left + $spare_width / 2}] [expr {$bottom + 3 * $row_height / 2}] $cells]
}

# one cluster at each grid point that the standard-cell area reaches, then more wherever a site is left out of
# reach, at the nearest spot to the site farthest from every cluster
set spare_near [expr {round(5.0 * $dbu)}]
for {set y [expr {$core_lly + $spare_pitch / 2}]} {$y < $core_ury} {incr y $spare_pitch} {
  for {set x [expr {$core_llx + $spare_pitch / 2}]} {$x < $core_urx} {incr x $spare_pitch} {
    set spot [spare_spot $x [expr {min($y, $core_ury - 3 * $row_height / 2)}] $spare_near]
    if {$spot ne ""} {
      place_cluster [lindex $spot 0] [lindex $spot 1]
    }
  }
}

# sites out of reach, by row: the farthest first
proc uncovered {} {
  global spare_segments spare_clusters spare_reach row_height site_width
  set worst {}
  dict for {y segments} $spare_segments {
    set centre_y [expr {$y + $row_height / 2}]
    foreach segment $segments {
      set open [list [list [expr {[lindex $segment 0] + $site_width / 2}] [expr {[lindex $segment 1] - $site_width / 2}]]]
      foreach cluster $spare_clusters {
        lassign $cluster name cx cy
        set reach [expr {$spare_reach - abs($centre_y - $cy)}]
        if {$reach < 0} {
          continue
        }
        set open [interval_subtract $open [expr {$cx - $reach}] [expr {$cx + $reach + 1}]]
      }
      foreach interval $open {
        if {[lindex $interval 1] >= [lindex $interval 0]} {
          lappend worst [list [lindex $interval 0] $centre_y]
        }
      }
    }
  }
  return $worst
}

set added 0
while {[set open [uncovered]] ne ""} {
  if {[incr added] > 40} {
    error "spares: [llength $open] pieces of rows are still beyond [um $spare_reach] um of a cluster"
  }
  lassign [lindex $open 0] x y
  set spot [spare_spot $x $y $spare_reach]
  if {$spot eq ""} {
    error "spares: no spot for a cluster within [um $spare_reach] um of ([um $x], [um $y]) um"
  }
  place_cluster [lindex $spot 0] [lindex $spot 1]
}

set stream [open $out/spares.txt w]
puts $stream "# generated by flow/spares.tcl: spare-cell clusters, centre in um, and their cells"
puts $stream "pitch [um $spare_pitch] reach [um $spare_reach] clusters [llength $spare_clusters]"
foreach cluster $spare_clusters {
  lassign $cluster name cx cy cells
  puts $stream [format "cluster %s %.3f %.3f %s" $name [um $cx] [um $cy] [lmap inst $cells {$inst getName}]]
}
close $stream
puts "spares: [llength $spare_clusters] clusters of [llength [lindex $spare_clusters 0 3]] cells at a [um $spare_pitch] um pitch"

# the spares count in the utilization
set spare_cells 0
set spare_area 0.0
foreach cluster $spare_clusters {
  foreach inst [lindex $cluster 3] {
    set master [$inst getMaster]
    incr spare_cells
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set cell_area [expr {$cell_area + $spare_area}]
