# Slice, scan shift

# Create the shift clock
create_clock -name shift_clk -period 20.0 [get_ports clk]

# Hold the test controls high
# test_mode = 1 passes rst_n around the reset synchronizer, and scan_en = 1
# makes every scan flop and clock gate shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the reset off
# The tester keeps rst_n high for the whole shift. Capture mode times it.
set_case_analysis 1 [get_ports rst_n]

# Add margins and drivers
source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] port_drive.sdc]

# Time the ports toward the top
set slice_clock shift_clk
source [file join [file dirname [info script]] sba_slice_interface.sdc]

# Time the broadcast scan inputs
# Chain k of all four slices shares one top pin. The tester changes it up to
# 5 ns after slice 3's edge at the pin, which is 17 ns after slice 0's. The
# clock reaches slice 0's registers at least 2 ns after its pin and the spine
# wire takes about 1 ns, so the top keeps 16 ns and the slice 3.75 ns.
set scan_ports_in [get_ports scan_in*]
set_input_delay {*}$outside -max 16.0 $scan_ports_in
set_input_delay {*}$outside -min 0.0 $scan_ports_in

# Time the scan outputs
# The tester strobes 5 ns before the next edge at the pin. The top's clock
# insertion of at most 5.1 ns and the wire to the corner pins take most of the
# rest, so the top keeps 12 ns.
set scan_ports_out [get_ports scan_out*]
set_output_delay {*}$outside -max 12.0 $scan_ports_out
set_output_delay {*}$outside -min 0.0 $scan_ports_out
