# Top, layout

# Create the functional clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_pclk]

# Create the shift clocks, aligned as in capture
# Layout sees the shift clocks aligned, which holds the hold checks between
# groups to the capture pulse. The 4 ns stagger only widens those in shift.
create_clock -name shift_clk_top -period 20.0 [get_ports shift_clk_top]
create_clock -name shift_clk_s0 -period 20.0 [get_ports shift_clk_s0]
create_clock -name shift_clk_s1 -period 20.0 [get_ports shift_clk_s1]
create_clock -name shift_clk_s2 -period 20.0 [get_ports shift_clk_s2]
create_clock -name shift_clk_s3 -period 20.0 [get_ports shift_clk_s3]

# Keep functional and test clocks apart
# test_mode is left free here, so that layout repairs the hold of the shift
# paths. Each group mux then passes both its clocks, but only one at a time.
set_clock_groups -logically_exclusive -group {core_clk apb_clk} -group {shift_clk_top shift_clk_s0 shift_clk_s1 shift_clk_s2 shift_clk_s3}

# Add margins and drivers
source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] port_drive.sdc]

# Add pad and tester skew between groups
set shift_clocks {shift_clk_top shift_clk_s0 shift_clk_s1 shift_clk_s2 shift_clk_s3}
foreach launch $shift_clocks {
    foreach capture $shift_clocks {
        if {$launch ne $capture} {
            set_clock_uncertainty -setup 0.45 -from [get_clocks $launch] -to [get_clocks $capture]
            set_clock_uncertainty -hold 0.25 -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# Time the ports in functional and test terms
source [file join [file dirname [info script]] sba_top_interface.sdc]
source [file join [file dirname [info script]] sba_top_test_ports.sdc]
set_input_delay {*}$tester -max 5.0 [get_ports scan_en]
set_input_delay {*}$tester -min 0.0 [get_ports scan_en]

# Bound the crossings and resets
source [file join [file dirname [info script]] sba_top_crossings.sdc]

# Bound test mode
# test_mode is static in every mode. It selects the group clocks and the reset
# bypass, so its paths are bounded by one core period with no hold check.
set_input_delay {*}$core_outside 0.0 [get_ports test_mode]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
