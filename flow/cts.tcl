set out $::env(FLOW_OUT)
source [file join [file dirname [info script]] scenes.tcl]
read_db $out/placed.odb
read_mode_constraints
source $::env(KIT_PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_R SDF*_SL SDFL* ICG*_R ICG*_SL DFF* DHL* DLL*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# the channels' partial blockages served global placement. Their tap cells would fail the placement check, so
# the blockages go before the first legalization.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# a buffer of its own at the port's pin
proc buffer_port {bterm} {
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] -location $location \
    -buffer_name port_buffer_$::port_buffers -net_name port_net_$::port_buffers]
  # the later repairs take out buffers that were put in by hand unless they are held
  set_dont_touch $buffer
  incr ::port_buffers
}

# every input that reaches logic gets a buffer of its own at the pin
set clock_ports [lmap source [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]] {get_full_name $source}]
set port_buffers 0
proc buffer_bare_inputs {} {
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      buffer_port $bterm
    }
  }
}
buffer_bare_inputs
puts "input ports buffered: $port_buffers"

# an output that a logic gate drives gets a buffer of its own at the pin, as every input has
set output_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|INV|TIE)} $driver]} {
    continue
  }
  buffer_port $bterm
  incr output_buffers
}
puts "output ports buffered: $output_buffers"

# slew, load and fanout
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement

# macro clock pins wait off the tree and join their own early branch afterwards. A macro behind a clock gate
# stays on the gate's output, and the gate's clock pin joins the branch in its place.
set macro_clock_pins {}
set branch_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clock_pins $pin
  set gate ""
  set buffered 0
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    } elseif {[$iterm isOutputSignal] && [string match macro_clock_gate_buffer_* [[$iterm getInst] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  } elseif {$gate eq ""} {
    lappend branch_pins $pin
    $pin disconnect
  } else {
    # the macros' clock pins behind a gate load it with over 100 fF, above any gate's limit, so a buffer
    # drives them. Gate and buffer stand under the middle of those pins, in the first rows below their halo.
    $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
    lappend branch_pins [$gate findITerm CLK]
    [$gate findITerm CLK] disconnect
    set gated_net [$pin getNet]
    set macro_pins {}
    set xs {}
    set bottom ""
    foreach iterm [$gated_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        set macro_bottom [[[$iterm getInst] getBBox] yMin]
        set bottom [expr {$bottom eq "" ? $macro_bottom : min($bottom, $macro_bottom)}]
      }
    }
    set middle [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    $gate setLocation [expr {$middle - [[$gate getMaster] getWidth] / 2}] [expr {$bottom - 6 * $row_height}]

    set buffer_name macro_clock_gate_buffer_[llength $branch_pins]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $buffer_name]
    $buffer setLocation [expr {$middle - [[$buffer getMaster] getWidth] / 2}] [expr {$bottom - 5 * $row_height}]
    $buffer setPlacementStatus PLACED
    set buffered_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffered_net setSigType CLOCK
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $buffered_net
    foreach iterm $macro_pins {
      $iterm disconnect
      $iterm connect $buffered_net
    }
  }
}

# register tree, LVT buffers, clock wires priced on M5
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew $::env(FLOW_CLOCK_SKEW) \
  -apply_ndr none
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

source [file join [file dirname [info script]] macro_branch.tcl]
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
stage_report tree $out/tree_timing.txt

# repair in both modes at both corners
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)

# the repair may take out a buffer that an input drove and hang logic on the input's net: buffer it again
set before $port_buffers
buffer_bare_inputs
puts "input ports buffered again after repair: [expr {$port_buffers - $before}]"
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew
report_design_area
stage_report cts $out/cts_timing.txt
report_macro_branch $out/macro_branch.txt

write_db $out/cts.odb
write_def $out/cts.def
