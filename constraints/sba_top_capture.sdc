# Top, scan capture

# Create the shift clocks, aligned for the capture pulse
create_clock -name shift_clk_top -period 20.0 [get_ports shift_clk_top]
create_clock -name shift_clk_s0 -period 20.0 [get_ports shift_clk_s0]
create_clock -name shift_clk_s1 -period 20.0 [get_ports shift_clk_s1]
create_clock -name shift_clk_s2 -period 20.0 [get_ports shift_clk_s2]
create_clock -name shift_clk_s3 -period 20.0 [get_ports shift_clk_s3]

# Hold test mode high
# test_mode = 1 sets each group mux to its shift clock, the APB mux to
# shift_clk_top, and passes the resets around their synchronizers. scan_en is
# timed as data, since it falls and rises between the shifts and the pulse.
set_case_analysis 1 [get_ports test_mode]

# Hold the functional clocks low
# The tester holds core_clk and apb_pclk low in scan test.
set_case_analysis 0 [get_ports {core_clk apb_pclk}]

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

# Time the ports against the tester
source [file join [file dirname [info script]] sba_top_test_ports.sdc]

# Time scan enable and the resets as data
set test_controls [get_ports {scan_en core_rst_n apb_presetn}]
set_input_delay {*}$tester -max 5.0 $test_controls
set_input_delay {*}$tester -min 0.0 $test_controls

# Hold the scan inputs steady through capture
# The tester holds them from the cycle in which scan_en falls to the cycle in
# which it rises (integration notes, scan protocol). scan_en is 0 there, so
# every scan flop takes D, and the scan inputs reach nothing but the scan
# inputs of scan flops whose scan enable is scan_en, which make group-paths
# proves on the final netlists. Shift mode times these ports.
set_case_analysis 0 [get_ports {scan_in_top* scan_in_slice*}]
