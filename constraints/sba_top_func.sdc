# Top, functional mode

# Create the core and APB clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_pclk]

# Hold the test controls low
# test_mode = 0 sets the five group muxes to core_clk and the APB mux to
# apb_pclk, and puts the reset synchronizers in use. scan_en = 0 makes every
# scan flop sample its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the shift clocks low
# The shift clock pins are held low outside scan test.
set_case_analysis 0 [get_ports {shift_clk_top shift_clk_s0 shift_clk_s1 shift_clk_s2 shift_clk_s3}]

# Hold the memory test idle
# bist_en is low outside a memory test, so the slices' banks take their
# functional pins. The mbist mode leaves it free and times the start and end
# of a test.
set_case_analysis 0 [get_pins {u_slice0/bist_en u_slice1/bist_en u_slice2/bist_en u_slice3/bist_en}]

# Add margins and drivers
source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] port_drive.sdc]

# Time the ports by interface
source [file join [file dirname [info script]] sba_top_interface.sdc]

# Bound the crossings and resets
source [file join [file dirname [info script]] sba_top_crossings.sdc]
