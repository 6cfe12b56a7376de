# worst setup and hold slack at each corner, the total setup slack, and the paths behind them
proc worst_slack {path_delay scene} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -scenes $scene -group_path_count 1 -format end
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {([-0-9.]+)\s+\(?(MET|VIOLATED)\)?\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no $path_delay path found at $scene"
  }
  return $worst
}

proc stage_report {stage file} {
  set lines {}
  foreach scene {slow fast shift_slow shift_fast} {
    lappend lines [format "%s %s: setup %.1f ps, hold %.1f ps" $stage $scene [worst_slack max $scene] [worst_slack min $scene]]
  }
  sta::redirect_string_begin
  report_tns -max -digits 1
  lappend lines "$stage setup [string trim [sta::redirect_string_end]]"
  puts [join $lines \n]
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
  file delete [file rootname $file].rpt
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
      -digits 1 >> [file rootname $file].rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack -digits 1 >> [file rootname $file].rpt
  }
}
