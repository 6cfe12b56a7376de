set out $::env(FLOW_OUT)
set def [expr {[info exists ::env(FLOW_PICTURE_DEF)] ? $::env(FLOW_PICTURE_DEF) : "$out/placed.def"}]
set image [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "doc/layout.png"}]

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

# the supply mesh would hide the cells, so it is left out of the picture
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
save_image -resolution 0.2 $image
