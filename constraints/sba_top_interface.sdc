# Top ports in functional operation

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Time host ingress, west edge
set host_inputs [get_ports {host_valid host_data* host_stripe* host_member* host_beat*}]
set_input_delay {*}$core_outside -max 3.75 $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max 3.75 [get_ports host_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports host_ready]

# Time drive egress and completions, east edge
set drive_inputs [get_ports {drv_ready cpl_valid cpl_stripe* cpl_member*}]
set drive_outputs [get_ports {drv_valid drv_data* drv_stripe* drv_member* drv_beat* cpl_ready}]
set_input_delay {*}$core_outside -max 3.3 $drive_inputs
set_input_delay {*}$core_outside -min 0.0 $drive_inputs
set_output_delay {*}$core_outside -max 3.3 $drive_outputs
set_output_delay {*}$core_outside -min 0.0 $drive_outputs

# Time APB and the interrupt, north edge
source [file join [file dirname [info script]] sba_top_apb_bits.sdc]
set apb_inputs [get_ports $apb_read_names]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Time the memory test pins, southwest corner
set_input_delay {*}$core_outside -max 4.0 [get_ports mbist_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports mbist_start]
set mbist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max 4.0 $mbist_outputs
set_output_delay {*}$core_outside -min 0.0 $mbist_outputs

# Time the idle scan pins
# The chains carry nothing outside scan test. Their pins get a nominal 1 ns
# outside, which keeps them timed and leaves the rest of the period to the
# spine wire and the far slice's own 4 ns.
set scan_inputs [get_ports {scan_in_top* scan_in_slice*}]
set scan_outputs [get_ports {scan_out_top* scan_out_s*}]
set_input_delay {*}$core_outside -max 1.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 1.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
