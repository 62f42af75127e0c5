# Slice clock tree

source [file dirname [info script]]/setup.tcl
load_stage 3_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree from clk. The cells' fanout limit of 8 binds the leaves too,
# and a skew bound keeps the builder from spending skew on timing.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
apply_timing_budget
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_utilization
check_constrained
report_clock_skew -setup -corner slow > $report_dir/4_cts_skew.txt
report_stage 4_cts
save_stage 4_cts 1
