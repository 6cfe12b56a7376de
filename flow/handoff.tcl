set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)

# cell libraries for the timing views only
if {[info exists ::env(HANDOFF_LIBS)]} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out
  }

  netlist {
    # taps, fill and decaps carry no logic
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out
  }

  spef {
    extract_parasitics -ext_model_file $::env(KIT_PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out
  }

  model {
    # one corner a session, because with several loaded every view gets the slow clock-to-output
    set ::clock_tree_built 1
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    set cell $::env(HANDOFF_CELL)
    write_timing_model -library_name ${cell}_$::env(HANDOFF_CORNER) -cell_name $cell $out
  }

  sdc {
    # both corners, as the flow times the routed layout, so that each port budget names the same register
    set_mode $::env(HANDOFF_MODE)
    define_scene slow -mode $::env(HANDOFF_MODE) -liberty $::env(FLOW_LIBS_SS)
    define_scene fast -mode $::env(HANDOFF_MODE) -liberty $::env(FLOW_LIBS_FF)
    set ::clock_tree_built 1
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -mode $::env(HANDOFF_MODE) $out
  }

  default {
    error "unknown hand-off view $view"
  }
}
