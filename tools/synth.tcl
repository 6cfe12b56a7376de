set out $env(SYNTH_DIR)
set platform $env(KIT_PLATFORM_DIR)
set_thread_count $env(SYNTH_THREADS)
file mkdir $out

# standard cells at SS: LVT first, so that it gives the units, the flops and the tie cells
set lib_dir [file join $platform lib NLDM]
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if {[llength $found] != 1} {
      error "synth.tcl: expected one $group $vt SS library, found [llength $found]"
    }
    read_liberty $found
  }
}

# macros last
foreach lib $env(KIT_MACRO_LIBS_SS) {
  read_liberty $lib
}

# the platform's weak cells stay out; every flop is an LVT DFFHQN, which has an SDFH twin and no asynchronous control
# the full adder has one weak size that repair cannot grow, and it missed setup on the wire into the lane sum and in
# the scale's carry chains, so adders are built from gates that repair can size
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* ICG*
  DFFHQx4* DFFL* DFFASR* DHL* DLL* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}

# sources
set sources {}
set list [open $env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $list
read_rtl -top sdm_slice {*}$sources

# registers pair by name with the RTL, for the sign-off checks that compare them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units keep their names in the flat netlist, for the cell count by unit
set_keep_hierarchy -all -across

# modules that keep their borders, named by SYNTH_KEEP_MODULES
if {[info exists env(SYNTH_KEEP_MODULES)] && $env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$env(SYNTH_KEEP_MODULES)
}

link_design

# instantiated clock gates stay, also those that are always enabled
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort high -stages [file join $out stages]

write_netlist -flat -paths [file join $out sdm_slice.synth.v]
report_results > [file join $out results.txt]
report_cell_usage -flat > [file join $out cells.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out checks.txt]
write_register_record -flat [file join $out registers.tsv]

# cells by unit (the instance path down to the first module below a generate block) and by threshold voltage
set netlist [open [file join $out sdm_slice.synth.v]]
set counts [dict create]
set flavours [dict create L 0 R 0 SL 0]
set total 0
foreach line [split [read $netlist] "\n"] {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  set parts [split $name .]
  set unit [lindex $parts 0]
  if {[llength $parts] == 1} {
    set unit (top)
  } elseif {[regexp {^g_\w+\[} $unit] && [llength $parts] > 2} {
    set unit [regsub {\[\d+\]} $unit {[*]}].[lindex $parts 1]
  }
  set flop [regexp {^(DFF|SDF)} $cell]
  set entry [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : {0 0}}]
  dict set counts $unit [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $flop}]]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
    dict incr flavours $flavour
    incr total
  }
}
close $netlist

set report [open [file join $out units.txt] w]
puts $report [format "%-28s %8s %8s" unit cells flops]
set all 0
set all_flops 0
foreach unit [lsort [dict keys $counts]] {
  lassign [dict get $counts $unit] cells flops
  puts $report [format "%-28s %8d %8d" $unit $cells $flops]
  incr all $cells
  incr all_flops $flops
}
puts $report [format "%-28s %8d %8d" total $all $all_flops]
puts $report ""
foreach flavour {L R SL} {
  set share [expr {$total ? 100.0 * [dict get $flavours $flavour] / $total : 0}]
  puts $report [format "%-28s %8d %7.1f%%" "standard cells _$flavour" [dict get $flavours $flavour] $share]
}
close $report
