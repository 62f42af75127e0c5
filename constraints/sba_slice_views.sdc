# Slice, layout without port drivers

# Create the core and shift clocks on one pin
create_clock -name core_clk -period 8.333 -add [get_ports clk]
create_clock -name shift_clk -period 20.0 -add [get_ports clk]
# clk carries one of the two at a time, as the top's group mux selects it.
set_clock_groups -physically_exclusive -group core_clk -group shift_clk

# Add margins
source [file join [file dirname [info script]] environment.sdc]

# Time the ports toward the top
set slice_clock core_clk
source [file join [file dirname [info script]] sba_slice_interface.sdc]

# Time the scan ports in both terms
# test_mode and scan_en are left free here, so that layout repairs the hold of
# the shift paths together with the functional ones. Each scan port carries
# the functional budget and, added to it, the shift budget.
set scan_ports_in [get_ports scan_in*]
set scan_ports_out [get_ports scan_out*]
set_input_delay {*}$outside -max 4.0 $scan_ports_in
set_input_delay {*}$outside -min 0.0 $scan_ports_in
set_output_delay {*}$outside -max 4.0 $scan_ports_out
set_output_delay {*}$outside -min 0.0 $scan_ports_out
set shift_outside [at_mean_arrival shift_clk]
set_input_delay {*}$shift_outside -add_delay -max 16.0 $scan_ports_in
set_input_delay {*}$shift_outside -add_delay -min 0.0 $scan_ports_in
set_output_delay {*}$shift_outside -add_delay -max 12.0 $scan_ports_out
set_output_delay {*}$shift_outside -add_delay -min 0.0 $scan_ports_out
set_input_delay {*}$shift_outside -max 8.0 [get_ports scan_en]
set_input_delay {*}$shift_outside -min 0.0 [get_ports scan_en]

# Bound the reset and test mode
# rst_n asserts asynchronously, and test_mode is static in every mode. With
# test_mode free, rst_n also reaches every flop through the bypass, so both
# are bounded by one core period. test_mode has no hold check. rst_n keeps
# its own, so that the views carry it to the top, which times core_rst_n as
# data in capture. Without it only flat timing saw that hold, and it missed
# by 0.046 ns into slice 0's reset synchronizer.
set static_inputs [get_ports {rst_n test_mode}]
set_input_delay {*}$outside 0.0 $static_inputs
set_max_delay 8.333 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from [get_ports test_mode]
