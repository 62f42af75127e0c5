# Top, scan shift

# Create the shift clocks, rising 4 ns apart
create_clock -name shift_clk_top -period 20.0 -waveform {0.0 10.0} [get_ports shift_clk_top]
create_clock -name shift_clk_s0 -period 20.0 -waveform {4.0 14.0} [get_ports shift_clk_s0]
create_clock -name shift_clk_s1 -period 20.0 -waveform {8.0 18.0} [get_ports shift_clk_s1]
create_clock -name shift_clk_s2 -period 20.0 -waveform {12.0 22.0} [get_ports shift_clk_s2]
create_clock -name shift_clk_s3 -period 20.0 -waveform {16.0 26.0} [get_ports shift_clk_s3]

# Hold the test controls high
# test_mode = 1 sets each group mux to its shift clock, the APB mux to
# shift_clk_top, and passes the resets around their synchronizers.
# scan_en = 1 makes every scan flop and clock gate shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the functional clocks low
# The tester holds core_clk and apb_pclk low in scan test.
set_case_analysis 0 [get_ports {core_clk apb_pclk}]

# Hold the resets off
# The tester keeps both resets high for the whole shift. Capture mode times
# them as data.
set_case_analysis 1 [get_ports {core_rst_n apb_presetn}]

# Add margins and drivers
source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] port_drive.sdc]

# Time the ports against the tester
source [file join [file dirname [info script]] sba_top_test_ports.sdc]

# Give paths between groups a second edge
# No chain crosses a group, so in shift every path from one group's register
# to another's ends at the D pin of a scan flop or the enable of a clock gate,
# which scan_en = 1 leaves unused. Capture mode times these paths with aligned
# clocks. The second edge keeps the 4 ns stagger from standing as their setup
# budget, and -hold 1 leaves the hold check where it was. make group-paths
# proves on the final netlists that these paths end only at such pins.
set_multicycle_path -setup 2 -from [get_clocks shift_clk_top] -to [get_clocks {shift_clk_s0 shift_clk_s1 shift_clk_s2 shift_clk_s3}]
set_multicycle_path -hold 1 -from [get_clocks shift_clk_top] -to [get_clocks {shift_clk_s0 shift_clk_s1 shift_clk_s2 shift_clk_s3}]
# The same holds from the slices back to the top group.
set_multicycle_path -setup 2 -from [get_clocks {shift_clk_s0 shift_clk_s1 shift_clk_s2 shift_clk_s3}] -to [get_clocks shift_clk_top]
set_multicycle_path -hold 1 -from [get_clocks {shift_clk_s0 shift_clk_s1 shift_clk_s2 shift_clk_s3}] -to [get_clocks shift_clk_top]
