# Slice, scan capture

# Create the shift clock
create_clock -name shift_clk -period 20.0 [get_ports clk]

# Hold test mode high
# test_mode = 1 passes rst_n around the reset synchronizer. scan_en is timed
# as data, since it falls and rises between the capture pulse and the shifts.
set_case_analysis 1 [get_ports test_mode]

# Add margins and drivers
source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] port_drive.sdc]

# Time the ports toward the top
set slice_clock shift_clk
source [file join [file dirname [info script]] sba_slice_interface.sdc]

# Time the inputs from the top's pins
# scan_en, rst_n and scan_in come from top pins through buffers alone. The
# tester's 5 ns and up to 3 ns of spine to the far slice leave the slice
# 11.75 ns.
set pin_inputs [get_ports {scan_en rst_n scan_in*}]
set_input_delay {*}$outside -max 8.0 $pin_inputs
set_input_delay {*}$outside -min 0.0 $pin_inputs

# Time the scan outputs
# As in shift, the top keeps 12 ns for the tester's strobe, its clock
# insertion and the wire to the corner pins.
set scan_ports_out [get_ports scan_out*]
set_output_delay {*}$outside -max 12.0 $scan_ports_out
set_output_delay {*}$outside -min 0.0 $scan_ports_out
