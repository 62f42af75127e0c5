# Top ports against the tester

# Each delay is added to any that the file before it gave the port, so that
# the layout constraints can time a port in both functional and test terms.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival shift_clk_top]

# Time the ports of the top group
source [file join [file dirname [info script]] sba_top_apb_bits.sdc]
set top_inputs [get_ports [concat {host_valid host_data* host_stripe* host_member* host_beat* drv_ready cpl_valid cpl_stripe* cpl_member* mbist_start scan_in_top*} $apb_read_names]]
set top_outputs [get_ports {host_ready drv_valid drv_data* drv_stripe* drv_member* drv_beat* cpl_ready apb_prdata* apb_pready apb_pslverr irq mbist_done mbist_fail scan_out_top*}]
set_input_delay {*}$tester -add_delay -max 5.0 $top_inputs
set_input_delay {*}$tester -add_delay -min 0.0 $top_inputs
set_output_delay {*}$tester -add_delay -max 5.0 $top_outputs
set_output_delay {*}$tester -add_delay -min 0.0 $top_outputs

# Time the broadcast scan inputs
# scan_in_slice feeds chain k of all four slices, which shift 4 ns apart. The
# tester changes it after the last group's edge, so it counts from slice 3's
# clock. The slices' ports count from the shift clock's edge at the block's
# pin, not from a mean arrival. The top reads the slices as timing models,
# with no register of their groups outside them, and the flat netlist is
# timed the same way, so that both hold the same tester waveform.
set broadcast [list -clock shift_clk_s3]
set_input_delay {*}$broadcast -add_delay -max 5.0 [get_ports scan_in_slice*]
set_input_delay {*}$broadcast -add_delay -min 0.0 [get_ports scan_in_slice*]

# Time each slice's scan outputs on its own clock, at the pin as well
foreach slice {0 1 2 3} {
    set_output_delay -clock shift_clk_s$slice -add_delay -max 5.0 [get_ports scan_out_s$slice*]
    set_output_delay -clock shift_clk_s$slice -add_delay -min 0.0 [get_ports scan_out_s$slice*]
}
