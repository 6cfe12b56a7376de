# scan chains: seven on core_clk, the last on apb_pclk
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$timed_ports eq "functional"} {
  # in function the scan enable is low, so the scan inputs carry nothing and are only bounded
  set_max_delay -ignore_clock_latency $unclocked_bound -from $scan_inputs
  # the scan outputs carry nothing in function either, and are only bounded
  set_max_delay -ignore_clock_latency $unclocked_bound -to $scan_outputs
  return
}

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_delay [expr {0.5 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set apb_scan_delay [expr {0.5 * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]
