# Slice flow settings

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/cells.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/clocks.tcl
source $flow_dir/../tools/layout_hooks.tcl

set design sba_slice
set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set netlist $build_dir/synth/sba_slice.v
set sdc_file $::env(SLICE_SDC)
file mkdir $report_dir

# Outline
# A placed slice must leave room for the tree and repair under the target,
# and may sit at most six points below it, or the core is padded. The die is
# the one frozen with the RTL in release 1.0. The floorplan still derives an
# outline from the netlist and reports the utilization expected in the frozen
# die. The core keeps two sites and one row from the die's edge, where the
# rows of a wider margin would have stayed empty.
set target_utilization 0.53
set tree_and_repair_growth 0.18
set placed_utilization_floor 0.47
set height_to_width 1.12
set die_margin_x 0.96
set die_margin_y 3.78
set frozen_die {1207.20 1357.02}

# Tracks, on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Macro column
# About 500 nets leave the data channel, half of them for the south band
# around the lower data bank, against about 22 tracks in each 7.2 um of
# channel height. The channel is 190 um tall, 20 um more than in a larger
# die, where the logic column is wider, and a corridor of 48 um west of the
# column gives the west half of the channel a way south of its own. A
# corridor of 36 um or a channel of 210 um left four to eight times as many
# gcell edges over at the channel's east mouth.
set macro_halo_x 12.0
set macro_halo_y 10.0
set data_channel 190.0
set parity_channel 60.0
set pair_gap 20.0
set west_corridor 48.0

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
set scan_chains 10
set scan_max_length 450
set scan_enable_port scan_en
set synchronizer_pattern {*sync*}

# Trunks of scan_en and the reset, north through the logic column, one band
# of the core's height per trunk buffer, on the upper signal layers, and a
# tree in each band's part. The trees' leaves drive eight pins nearby, and
# with sg13g2_buf_4 there and sg13g2_buf_8 above them the slice ended at
# 53.2% utilization.
set reset_port rst_n
set reset_pin RESET_B
set trunk_buffer sg13g2_buf_8
set tree_buffer sg13g2_buf_4
set tree_leaf sg13g2_buf_2
set trunk_band 450.0
set trunk_layers Metal4-Metal5

# Clock tree
# The SRAM clock pins are built 0.15 ns ahead of the flops, inside the
# specification's 0.3 ns, to save hold buffers at their inputs. Built 0.2 ns
# ahead, one layout read 0.318 ns on the extraction for the views. Hold is
# repaired with 0.1 ns to spare, for the SRAMs' input hold. The skew bound
# keeps the builder from spending skew on timing. Leaf clusters span up to
# 100 um: at 60 um most leaf buffers drove two or three flops, and the tree
# took 1,500 buffers against 1,000.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_cluster_diameter 100
set clock_max_skew 0.20
set sram_clock_lead 0.15
set hold_margin 0.10
set max_fanout 8

# The specification's skew limits: 0.7 ns in the group, 0.5 ns among scan
# flops, and SRAM clocks at most 0.3 ns ahead
set clock_limits {flop_skew 0.5 skew 0.7 macro_lead 0.3}

# Routing
# Metal2 and Metal3 keep 35% and 25% of their global capacity for pin
# access, the upper layers 10%. At 40% and 30% with 15% above, the slice in
# its frozen die left 35 gcell edges over at the data channel's east mouth,
# at 30% and 20% 39, and at 65% and 50% about 50 in a larger die. Detailed
# routing starts only from a global route that meets setup within the slack
# floor and leaves at most 20 gcell edges over the adjusted capacity. The
# router stops its rounds with a few such edges where free tracks remain (20
# at the data channel's east mouth with the latch queues, one track over,
# which detailed routing finished without a violation), while a fault of the
# floorplan showed as 50 to 900.
set route_adjustments {Metal2 0.35 Metal3 0.25 Metal4 0.10 Metal5 0.10}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set route_slack_floor -0.05
set route_overflow_allowance 20
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Finish
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Views
# Each corner's timing view comes from the layout SDC without port drivers,
# since a driving cell would be counted into every arc of the model.
set views_sdc [file dirname $sdc_file]/sba_slice_views.sdc
