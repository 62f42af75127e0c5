# Slice flow settings

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/cells.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/checks.tcl

set design sba_slice
set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set netlist $build_dir/synth/sba_slice.v
set sdc_file $::env(SLICE_SDC)
file mkdir $report_dir

# Outline
# A placed slice must leave room for the tree and repair under the target,
# and may sit at most six points below it, or the core is padded.
set target_utilization 0.53
set tree_and_repair_growth 0.18
set placed_utilization_floor 0.47
set height_to_width 1.12
set die_margin_x 4.80
set die_margin_y 7.56

# Tracks, on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Macro column
# The data channel carries about 360 nets east to the logic column, against
# 22 tracks in each 7.2 um of channel height, so it is 130 um tall; at 70 um
# global routing overflowed along it.
set macro_halo_x 12.0
set macro_halo_y 10.0
set data_channel 130.0
set parity_channel 60.0
set pair_gap 20.0

# Pins on the south edge, in this order west to east, the clock in the middle
set pin_layer Metal4
set pin_size {0.20 1.00}
set pin_groups_west {wr_*}
set pin_groups_east {rd_* st_* bist_* test_mode scan_en scan_in* scan_out*}
set pin_clock_group {clk rst_n}
set pin_clock_gap 12.0
set pin_edge_margin 20.0

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.44
set macro_strap5_width 1.80
set macro_strap5_pitch 18.90
set top_strap_width 4.00
set top_strap_pitch 60.00

# Placement
set place_density 0.60
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set max_signal_layer Metal5

# Scan
set scan_chains 8
set scan_max_length 450
set scan_enable_port scan_en
set synchronizer_pattern {*sync*}

# Clock tree
# Hold is repaired with 0.1 ns to spare, for the SRAMs' input hold.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.30
set hold_margin 0.10
