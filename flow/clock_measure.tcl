# rising-edge clock arrival at a pin in ps, midway between early and late
proc clock_arrival {pin scene clock} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  if {![llength $values]} {
    error "mean of an empty list"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock pins of a clock, macros and clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# clock pins of the registers whose outputs reach a macro's inputs
proc feeding_clock_pins {inst_name} {
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# nets of the ungated buffer tree below a clock port
proc clock_tree_nets {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}
