source [file join [file dirname [info script]] clock_measure.tcl]

set branch_offset_fast $::env(FLOW_MACRO_OFFSET_FAST)
set branch_buffer BUFx16f_ASAP7_75t_L
set register_delay_buffer BUFx4_ASAP7_75t_L
set branch_reach [expr {int(30 * $dbu)}]
set repeater_reach [expr {int(60 * $dbu)}]
set halo_reach [expr {int(2 * $dbu)}]

proc new_buffer {name master location} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc output_net {buffer} {
  return [[$buffer findITerm Y] getNet]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# macro clock pins, or the clock pins of the gates in front of them, share a branch buffer within reach
set branch_groups {}
foreach pin $branch_pins {
  lassign [centre $pin] x y
  set joined 0
  for {set index 0} {$index < [llength $branch_groups]} {incr index} {
    lassign [lindex $branch_groups $index] group_x group_y pins
    if {abs($x - $group_x) <= $branch_reach && abs($y - $group_y) <= $branch_reach} {
      lset branch_groups $index 2 [concat $pins [list $pin]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend branch_groups [list $x $y [list $pin]]
  }
}

# trunk at the clock pin, ahead of the register tree's root
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set trunk [new_buffer macro_clock_trunk $branch_buffer [centre $port]]
[$trunk findITerm A] connect $port_net
lassign [centre $port] port_x port_y

# groups far from the trunk are fed through a repeater on their side
set repeaters {}
foreach side {west east} {
  set far {}
  foreach group $branch_groups {
    set x [lindex $group 0]
    if {abs($x - $port_x) > $repeater_reach && (($side eq "west") == ($x < $port_x))} {
      lappend far $group
    }
  }
  if {![llength $far]} {
    continue
  }
  set xs [lmap group $far {lindex $group 0}]
  set ys [lmap group $far {lindex $group 1}]
  set location [list [expr {int(([mean $xs] + $port_x) / 2)}] [expr {int([mean $ys])}]]
  set repeater [new_buffer macro_clock_$side $branch_buffer $location]
  [$repeater findITerm A] connect [output_net $trunk]
  dict set repeaters $side $repeater
}

# a branch buffer draws more supply current than any other cell, and beside a macro's halo its row is fed from
# one side only. FLOW_BRANCH_UNDER_STRAP=1 moves each buffer onto the nearest core M5 strap of VDD outside the
# halos, where the rails have a via stack.
set under_strap [expr {[info exists ::env(FLOW_BRANCH_UNDER_STRAP)] && $::env(FLOW_BRANCH_UNDER_STRAP)}]
set core_straps {}
if {$under_strap} {
  set keep_out {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_out [list [expr {[$box xMin] - $halo_reach}] [expr {[$box xMax] + $halo_reach}] \
        [expr {[$box yMin] - $halo_reach}] [expr {[$box yMax] + $halo_reach}]]
    }
  }
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend core_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}

proc strap_location {x y} {
  set best ""
  foreach strap $::core_straps {
    lassign $strap strap_x low high
    if {$y < $low || $y > $high} {
      continue
    }
    set clear 1
    foreach area $::keep_out {
      lassign $area x1 x2 y1 y2
      if {$strap_x > $x1 && $strap_x < $x2 && $y > $y1 && $y < $y2} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($strap_x - $x) < abs($best - $x))} {
      set best $strap_x
    }
  }
  if {$best eq ""} {
    error "no core M5 strap for the branch buffer near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  set width [[[ord::get_db] findMaster $::branch_buffer] getWidth]
  return [list [expr {$best - $width / 2}] $y]
}

set branch_number 0
foreach group $branch_groups {
  lassign $group x y pins
  if {$under_strap} {
    lassign [strap_location $x $y] x y
  }
  set buffer [new_buffer macro_clock_branch_$branch_number $branch_buffer [list $x $y]]
  foreach pin $pins {
    $pin connect [output_net $buffer]
  }
  set feed $trunk
  if {abs($x - $port_x) > $repeater_reach} {
    set feed [dict get $repeaters [expr {$x < $port_x ? "west" : "east"}]]
  }
  [$buffer findITerm A] connect [output_net $feed]
  incr branch_number
}
detailed_placement

# the macros arrive the offset ahead of the registers that feed them at FF, by delay before the register tree
proc branch_offsets {} {
  set offsets {}
  foreach pin $::macro_clock_pins {
    set name [[$pin getInst] getName]
    set feeding [feeding_clock_pins $name]
    set row [list $name]
    foreach scene {slow fast} {
      set register_mean [mean [lmap clock_pin $feeding {clock_arrival $clock_pin $scene core_clk}]]
      set macro [clock_arrival [sta_pin $pin] $scene core_clk]
      lappend row $register_mean $macro [expr {$register_mean - $macro}]
    }
    lappend offsets $row
  }
  return $offsets
}

set root_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $trunk} {
    lappend root_pins $iterm
  }
}
# the strip takes four; the tall outline, whose register tree is shorter against the macros' reach, takes five
set most_register_delays 6
set register_delays 0
while 1 {
  estimate_parasitics -placement
  set offsets [branch_offsets]
  set least [tcl::mathfunc::min {*}[lmap row $offsets {lindex $row 6}]]
  puts [format "macro clock offset at FF after %d delay buffers: %.1f ps at least" $register_delays $least]
  if {$least >= $branch_offset_fast} {
    break
  }
  if {$register_delays == $most_register_delays} {
    error "the macro clock offset at FF stays under $branch_offset_fast ps"
  }
  set location [centre [lindex $root_pins 0]]
  set delay [new_buffer register_clock_delay_$register_delays $register_delay_buffer $location]
  set input_net [[lindex $root_pins 0] getNet]
  foreach iterm $root_pins {
    $iterm disconnect
    $iterm connect [output_net $delay]
  }
  [$delay findITerm A] connect $input_net
  set root_pins [list [$delay findITerm A]]
  incr register_delays
  detailed_placement
}

# later repairs would size or remove cells that were placed by hand
foreach inst [$block getInsts] {
  if {[regexp {^(macro_clock_|register_clock_delay_)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

proc report_macro_branch {file} {
  set stream [open $file w]
  puts $stream [format "%-44s %8s %8s %8s %8s %8s %8s" macro "reg SS" "mac SS" "off SS" "reg FF" "mac FF" "off FF"]
  foreach row [branch_offsets] {
    puts $stream [format "%-44s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
  }
  close $stream
  set stream [open $file]
  puts -nonewline [read $stream]
  close $stream
}
