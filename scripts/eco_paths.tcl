# worst setup slack at SS and hold at FF, functional mode, on the extracted routed layout, of each group of
# endpoints that ECO 2 touches or adds; run on the base and on the ECO
source [file join [file dirname [info script]] .. flow scenes.tcl]

read_db $::env(ECO_PATHS_DB)
set ::clock_tree_built 1
read_mode_constraints
read_spef $::env(ECO_PATHS_SPEF)
set_mode func

proc worst {path_delay scene pins} {
  if {[llength $pins] == 0} {
    return "-"
  }
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -scenes $scene -group_path_count 1 -format end -to $pins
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
    # the base's spare flops read only their tie net
    return "untimed"
  }
  return $worst
}

set groups [list \
  "stage a registers (entry select)" [get_pins -quiet {u_refresh.a_zeros*/D u_refresh.a_ones*/D}] \
  "row registers (stage c)" [get_pins -quiet {u_refresh.g_row*/D}] \
  "prdata[0] (version bit)" [get_pins -quiet {u_config.u_apb_regs.prdata[0]*/D}] \
  "spare flops' data" [get_pins -quiet {spare_c*_flop/D}] \
  "spare flops' scan input" [get_pins -quiet {spare_c*_flop/SI}]]
set lines [list [format "%-34s %10s %10s" group "setup SS" "hold FF"]]
foreach {name pins} $groups {
  lappend lines [format "%-34s %10s %10s" $name [worst max slow $pins] [worst min fast $pins]]
}
set stream [open $::env(ECO_PATHS_OUT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
