source [file join [file dirname [info script]] scan_cells.tcl]

set out $::env(FLOW_OUT)
read_db $out/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]

# every flop becomes its scan twin under the same name; SI stays open until stitching
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master] || [string match SDF* [$master getName]]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    error "flop [$inst getName] ([$master getName]) has no scan twin"
  }
  set twin_master [$db findMaster [lindex $twin 0]]

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin_master $name]

  [$scan_flop findITerm CLK] connect [dict get $nets CLK]
  [$scan_flop findITerm D] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  if {[lindex $twin 1]} {
    # the twin drives the old Q net through an inverter, so every load sees the same value
    if {[dict exists $nets Q]} {
      set inverted_net [odb::dbNet_create $block "${name}_qn"]
      [$scan_flop findITerm QN] connect $inverted_net
      set inverter [odb::dbInst_create $block $inverter_master "${name}_q_inverter"]
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect [dict get $nets Q]
    }
    incr inverted
  } elseif {[dict exists $nets QN]} {
    [$scan_flop findITerm QN] connect [dict get $nets QN]
  }
  incr swapped
}

puts "scan swap: $swapped flops, $inverted of them behind an inverter"
if {$swapped == 0} {
  error "no flop was swapped"
}

write_db $out/swapped.odb
write_def $out/swapped.def
