# Clock crossings and resets in functional operation

# Bound the APB and core clock crossings
# apb_clk and core_clk are asynchronous. Every signal between them passes a
# two-flop synchronizer or is held under a synchronized handshake. Each
# direction is bounded by one period of the receiving clock, so held data has
# settled before its qualifier arrives, and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Bound the core reset
# core_rst_n asserts asynchronously and reaches only the reset synchronizers
# of the top and of each slice. Its path is bounded by one core period and has
# no hold check.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Bound the APB reset
# apb_presetn reaches only the APB domain's reset synchronizer, bounded by one
# APB period and without a hold check.
set_input_delay {*}$apb_outside 0.0 [get_ports apb_presetn]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
