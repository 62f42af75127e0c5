# Slice, memory test mode

# Create the core clock
create_clock -name core_clk -period 8.333 [get_ports clk]

# Hold the test controls low
# The memory test runs on the core clock with test_mode and scan_en low, as in
# functional operation. bist_en stays free: a test starts and ends in this
# mode, and each macro selects its BIST pins itself.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Add margins and drivers
source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] port_drive.sdc]

# Time the ports toward the top
set slice_clock core_clk
source [file join [file dirname [info script]] sba_slice_interface.sdc]

# Time the idle scan ports
# The top gives its scan pins a nominal 1 ns outside in this mode, and the
# spine wire takes the rest of its 4.0 ns share, as for the other ports.
set scan_ports_in [get_ports scan_in*]
set scan_ports_out [get_ports scan_out*]
set_input_delay {*}$outside -max 4.0 $scan_ports_in
set_input_delay {*}$outside -min 0.0 $scan_ports_in
set_output_delay {*}$outside -max 4.0 $scan_ports_out
set_output_delay {*}$outside -min 0.0 $scan_ports_out

# Bound the core reset
# rst_n asserts asynchronously and reaches only the two flops of the reset
# synchronizer. Its path is bounded by one core period and has no hold check.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
