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

# Add hold margin into the slices
# The layout's extraction reads the trunks' double-width wires at their drawn
# width, where sign-off's reads them at the layer's default width, and it
# reads the top group's tree a little late. On the final layout sign-off's
# extraction put the slices' clock pins 0.08, 0.10, 0.17 and 0.20 ns later
# than the layout's did at the fast corner, counted against the top group's
# mean. Paths into each slice in test modes keep that much more hold here,
# with 0.02 to 0.03 ns to spare.
set slice_hold_margin {shift_clk_s0 0.10 shift_clk_s1 0.12 shift_clk_s2 0.20 shift_clk_s3 0.23}
foreach {capture extra} $slice_hold_margin {
    foreach launch $shift_clocks {
        set base [expr {$launch eq $capture ? 0.05 : 0.25}]
        set_clock_uncertainty -hold [expr {$base + $extra}] -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# Time the ports in functional and test terms
source [file join [file dirname [info script]] sba_top_interface.sdc]

# Keep hold margin at the core clock's outputs
# Flat timing counts the ports from the mean arrival over every register of
# the block, the slices' included, which lies up to 0.03 ns after the mean
# over the top's own at the fast corner. A scan output fed straight from a
# register missed hold by 0.02 ns there.
set_output_delay {*}$core_outside -min -0.1 [concat [get_ports host_ready] $drive_outputs $mbist_outputs $scan_outputs]
source [file join [file dirname [info script]] sba_top_test_ports.sdc]
set_input_delay {*}$tester -max 5.0 [get_ports scan_en]

# Bound the broadcast scan inputs as shift does
# With the shift clocks aligned here, scan_in_slice would have a whole period
# to reach slices 0 to 2. In shift it changes up to 5 ns after the slice 3
# edge and is taken at the slice 0 edge 8 ns after that edge, so its latest
# change counts 17 ns after the aligned edge, which leaves every slice the
# 3 ns that slice 0 has. Hold repair then can't pad these nets past shift.
set_input_delay {*}$broadcast -add_delay -max 17.0 [get_ports scan_in_slice*]
set_input_delay {*}$tester -min 0.0 [get_ports scan_en]

# Hold the broadcast scan inputs against slice 3 alone
# In shift, slices 0 to 2 take them 4 to 12 ns before the slice 3 edge at
# which they change, and capture leaves them unused, so only slice 3 has a
# hold check on them that the aligned clocks here stand for.
set_false_path -hold -from [get_ports scan_in_slice*] -to [get_clocks {shift_clk_s0 shift_clk_s1 shift_clk_s2}]

# Keep hold margin on the broadcast scan inputs
# They count from the clock's edge at the pin, not from the top group's mean,
# and cross the whole block to slice 3. On the final layout sign-off's
# extraction read that wire 0.13 ns faster than the layout's did, on top of
# slice 3's later clock, and scan_in_slice[2] missed hold by 0.002 ns there.
# A margin of 0.15 ns did not fit in the 3 ns that the layout gives them for
# setup, slice 0's window in shift (-0.163 ns to slice 3 after detailed
# routing). At 0.05 ns, scan_in_slice[3] missed hold by 0.014 ns at slice 3
# on the layout with the smaller slice, so they keep 0.08 ns.
set_input_delay {*}$broadcast -add_delay -min -0.08 [get_ports scan_in_slice*]

# Bound the crossings and resets
source [file join [file dirname [info script]] sba_top_crossings.sdc]

# Hold core_rst_n as capture does
# Capture times core_rst_n as data from the tester, while the crossings above
# take it as asynchronous, and the slices' views carry the hold of rst_n at
# their reset synchronizers. Layout therefore keeps the hold check from
# core_rst_n. Left out, it missed in flat timing at the fast corner by
# 0.046 ns into slice 0's synchronizer and, once that was kept, by 0.011 ns
# into the top's.
set_multicycle_path -hold 0 -reset_path -from [get_ports core_rst_n]

# Keep the core reset's bound in hand
# The bound counts from the registers' mean clock arrival and ignores the
# capture clock, so every ns of insertion comes off it. Sign-off's extraction
# puts the tree about 0.3 ns later than the layout's, and there the reset
# missed slice 3's rst_n by 0.043 ns, so layout bounds it 0.4 ns tighter.
set_max_delay 7.933 -ignore_clock_latency -from [get_ports core_rst_n]

# Bound test mode
# test_mode is static in every mode. It selects the group clocks and the reset
# bypass, so its paths are bounded by one core period with no hold check. Its
# delay counts from the clock port, not from the registers' mean arrival,
# because test_mode selects the very clocks that set that arrival, and the
# timer then cuts a loop through the group muxes.
set_input_delay -clock core_clk 0.0 [get_ports test_mode]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
