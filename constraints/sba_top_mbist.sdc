# Top, memory test mode

# Create the core and APB clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_pclk]

# Hold the test controls low
# The memory test runs on the core clock with test_mode and scan_en low, as in
# functional operation. bist_en stays free: a test starts and ends in this
# mode, and each macro selects its BIST pins itself.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the shift clocks low
# The shift clock pins are held low outside scan test.
set_case_analysis 0 [get_ports {shift_clk_top shift_clk_s0 shift_clk_s1 shift_clk_s2 shift_clk_s3}]

# Add margins and drivers
source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] port_drive.sdc]

# Time the ports by interface
source [file join [file dirname [info script]] sba_top_interface.sdc]

# Bound the crossings and resets
source [file join [file dirname [info script]] sba_top_crossings.sdc]
