# Functional mode with 5 ns of setup uncertainty

source constraints/sba_top_func.sdc

# Take 5 ns of the core period, which no path in the block can spare
set_clock_uncertainty -setup 5.0 [get_clocks core_clk]
