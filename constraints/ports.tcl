set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set functional_inputs [get_ports {cr_valid cr_pilot cr_data[*] dec_bits[*] nbw_rx[*] nbe_rx[*]}]
set functional_outputs [get_ports {llr_valid llr_data[*] nbw_tx[*] nbe_tx[*]}]
if {$timed_ports eq "scan"} {
  # in scan shift every flop loads its scan input, so these inputs carry nothing and are only bounded
  set_max_delay -ignore_clock_latency $unclocked_bound -from $functional_inputs
  # the functional outputs carry nothing in scan shift either, and are only bounded
  set_max_delay -ignore_clock_latency $unclocked_bound -to $functional_outputs
  return
}

# carrier recovery
set carrier [get_ports {cr_valid cr_pilot cr_data[*]}]
set_input_delay {*}$core_outside -max 425 $carrier
set_input_delay {*}$core_outside -min 0 $carrier

# decided bits
set decided [get_ports {dec_bits[*]}]
set_input_delay {*}$core_outside -max 375 $decided
set_input_delay {*}$core_outside -min 0 $decided

# llrs
set llrs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$core_outside -max 470 $llrs
set_output_delay {*}$core_outside -min 0 $llrs

# neighbor slices
set neighbor_inputs [get_ports {nbw_rx[*] nbe_rx[*]}]
set_input_delay {*}$core_outside -max 330 $neighbor_inputs
set_input_delay {*}$core_outside -min 0 $neighbor_inputs

# the transmit side keeps 302 ps inside (the period less this delay and the 28 ps setup uncertainty), so that
# one slice's register reaches the next slice's S2 in one cycle
set neighbor_outputs [get_ports {nbw_tx[*] nbe_tx[*]}]
set_output_delay {*}$core_outside -max [expr {$core_function_period - 330}] $neighbor_outputs
set_output_delay {*}$core_outside -min 0 $neighbor_outputs
