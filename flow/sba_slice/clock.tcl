# Slice clock tree

source [file dirname [info script]]/setup.tcl
load_stage 3_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree from clk, the SRAM clock pins ahead of the flops
# The cells' fanout limit of 8 binds the leaves too.
set sram_clock_pins [get_pins -of_objects [get_cells -filter is_memory] -filter is_clock]
build_clock_tree $sram_clock_pins $sram_clock_lead -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew
puts "clock: [llength $sram_clock_pins] SRAM clock pins built $sram_clock_lead ns ahead"

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
apply_timing_budget
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree for the top's balancing
# The shift clock enters on the same pin and runs through the same tree, so
# the core clock's figures hold for it too.
report_clock_arrivals core_clk $report_dir/4_cts_clock.txt $clock_limits
report_clock_skew -setup > $report_dir/4_cts_skew.txt
check_buffer_tree $scan_enable_port $max_fanout

report_utilization
check_constrained
report_stage 4_cts
save_stage 4_cts 1
