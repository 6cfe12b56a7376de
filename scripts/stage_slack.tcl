# worst setup slack of each class of path that the plan budgets, at SS in functional mode, on the extracted
# routed layout: the ports against their budgets, the scale and the count select, the table read cycle, the
# count-store update, the paths into the tables and the delay line, all others, the bank gates and the refresh
# stages; then the worst endpoints
source [file join [file dirname [info script]] .. flow scenes.tcl]

read_db $::env(STAGE_SLACK_DB)
set ::clock_tree_built 1
read_mode_constraints
read_spef $::env(STAGE_SLACK_SPEF)
set_mode func

proc worst {args} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -group_path_count 1 -format end {*}$args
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
    error "stage_slack: no path for $args"
  }
  return $worst
}

set table_out [get_pins *u_table_*/rd_out*]
set table_in [concat [get_pins *u_table_*/addr_in*] [get_pins *u_table_*/wd_in*] [get_pins *u_table_*/we_in*] \
  [get_pins *u_table_*/ce_in*]]
set store_out [get_pins u_count_*/rd_out*]
set store_in [concat [get_pins u_count_*/addr_in*] [get_pins u_count_*/wd_in*] [get_pins u_count_*/we_in*] \
  [get_pins u_count_*/ce_in*]]
set delay_out [get_pins u_delay*/rd_out*]
set delay_in [concat [get_pins u_delay*/addr_in*] [get_pins u_delay*/wd_in*] [get_pins u_delay*/we_in*] \
  [get_pins u_delay*/ce_in*]]

set classes [list \
  "carrier recovery inputs to S1" [list -from [get_ports {cr_valid cr_pilot cr_data[*]}]] \
  "decided bits to their register" [list -from [get_ports {dec_bits[*]}]] \
  "neighbor receive pins to S2" [list -from [get_ports {nbw_rx[*] nbe_rx[*]}]] \
  "S8 to the LLR pins" [list -to [get_ports {llr_valid llr_data[*]}]] \
  "neighbor transmit pins" [list -to [get_ports {nbw_tx[*] nbe_tx[*]}]] \
  "scale, into S3" [list -to [get_pins {u_scale.s3_*/D}]] \
  "S3 to count select" [list -from [get_pins {u_scale.s3_*/CLK}] -to [get_pins {u_count_select.*/D}]] \
  "table read cycle (S6)" [list -through $table_out] \
  "into the tables" [list -to $table_in] \
  "count-store update" [list -through $store_out -to $store_in] \
  "count-store read to registers" [list -through $store_out] \
  "into the count stores" [list -to $store_in] \
  "delay line read" [list -through $delay_out] \
  "into the delay line" [list -to $delay_in] \
  "all core_clk paths" [list -from [get_clocks core_clk] -to [get_clocks core_clk]] \
]

# the split delay line's bank gates, whose clock pins lead on the macro branch
set bank_gates [get_pins -quiet {u_delay.u_ram.g_bank*.u_gate.u_icg/ENA}]
if {[llength $bank_gates]} {
  lappend classes "bank gate enables" [list -to $bank_gates]
}
# the refresh engine's conversion stages
foreach {name pattern} [list \
    "refresh stage a (entry select)" {u_refresh.a_*/D} \
    "refresh stage b" {u_refresh.b_*/D} \
    "refresh stage c (row registers)" {u_refresh.g_row*/D}] {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins]} {
    lappend classes $name [list -to $pins]
  }
}
set lines [list "worst setup slack at SS, functional mode, of $::env(STAGE_SLACK_DB) (extracted)" ""]
foreach {name arguments} $classes {
  lappend lines [format "%-34s %8.1f ps" $name [worst {*}$arguments]]
}

# the ten worst core_clk endpoints, with their start points
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end \
  -from [get_clocks core_clk] -to [get_clocks core_clk]
lappend lines "" "ten worst core_clk endpoints:" [string trim [sta::redirect_string_end]]
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -group_path_count 1 -from [get_clocks core_clk] -to [get_clocks core_clk] \
  -fields {fanout} -digits 1
lappend lines "" "worst core_clk path:" [string trim [sta::redirect_string_end]]
set stream [open $::env(STAGE_SLACK_OUT) w]
puts $stream [join $lines \n]
close $stream
puts [join [lrange $lines 0 [expr {[llength $classes] / 2 + 1}]] \n]
