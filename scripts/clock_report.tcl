source [file join [file dirname [info script]] .. flow clock_measure.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]

set database $::env(CLOCK_REPORT_DB)
set parasitics $::env(CLOCK_REPORT_SPEF)
set report $::env(CLOCK_REPORT_OUT)
set skew_limit $::env(CLOCK_REPORT_SKEW_PS)
set offset_limit $::env(CLOCK_REPORT_OFFSET_FF_PS)

read_db $database
set ::clock_tree_built 1
read_mode_constraints
if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  source $::env(KIT_PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set lines [list "clock report of $database ([expr {$parasitics eq "" ? "placement estimate" : "extracted"}])" ""]
set failures {}

# insertion delay and skew at the registers, macros and clock gates left out
lappend lines [format "%-10s %-6s %9s %9s %9s %9s %9s" clock corner registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
foreach clock {core_clk apb_pclk} {
  set pins [register_clock_pins $clock]
  if {![llength $pins]} {
    error "no register clock pins found on $clock"
  }
  foreach scene {slow fast} {
    set arrivals [lmap pin $pins {clock_arrival $pin $scene $clock}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$high - $low}]
    lappend lines [format "%-10s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $scene [llength $pins] $low [mean $arrivals] \
      $high $skew]
    if {$skew > $skew_limit} {
      lappend failures [format "%s at %s: register skew %.1f ps over %s ps" $clock $scene $skew $skew_limit]
    }
  }
}

# each macro against the mean arrival of the registers that feed it
lappend lines "" [format "%-44s %8s %8s %8s %8s %8s %8s" macro "reg SS" "mac SS" "off SS" "reg FF" "mac FF" "off FF"]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set feeding [feeding_clock_pins $name]
  if {![llength $feeding]} {
    error "no register feeds $name"
  }
  set row [list $name]
  foreach scene {slow fast} {
    set register_mean [mean [lmap pin $feeding {clock_arrival $pin $scene core_clk}]]
    set macro [clock_arrival [get_pins $name/clk] $scene core_clk]
    lappend row $register_mean $macro [expr {$register_mean - $macro}]
  }
  lappend lines [format "%-44s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
  if {[lindex $row 6] < $offset_limit} {
    lappend failures [format "%s: macro clock %.1f ps ahead of its registers at FF, under %s ps" $name [lindex $row 6] \
      $offset_limit]
  }
}
if {!$macros} {
  error "no macro found in $database"
}

lappend lines ""
if {[llength $failures]} {
  lappend lines "FAIL" {*}$failures
} else {
  lappend lines "PASS skew within $skew_limit ps, every macro at least $offset_limit ps ahead at FF"
}
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $failures]} {
  error "clock report: [llength $failures] limits missed, see $report"
}
