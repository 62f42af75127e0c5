# Top-level flow settings

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/cells.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/checks.tcl

set design sba_top
set build_dir $::env(TOP_BUILD)
set report_dir $build_dir/reports
set netlist $::env(TOP_NETLIST)
set sdc_file $::env(TOP_SDC)
set slice_lef $::env(TOP_SLICE_LEF)
set slice_libs(slow) $::env(TOP_SLICE_LIB_SLOW)
set slice_libs(fast) $::env(TOP_SLICE_LIB_FAST)
file mkdir $report_dir

# Outline
set slice_pattern u_slice*
set slice_count 4
set west_margin 60.0
set east_margin 20.0
set channel_width 20.0
set core_bottom 1.26
set slice_spine_gap 2.52
set spine_utilization 0.55
set tree_and_repair_growth 0.18

# North margin, south to north: gap over the slices, VDD bus, gap, VSS bus, tap band
set bus_width 16.0
set bus_gap 6.0
set slice_bus_gap 10.0
set tap_band 10.0

# Tracks, on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Pins
set host_pins {host_*}
set east_pins {drv_* cpl_*}
set apb_pins {apb_* irq}
set corner_pins {core_clk core_rst_n test_mode scan_en shift_clk_* scan_in_* scan_out_* mbist_*}
set side_pin_layers {Metal3 Metal5}
set edge_pin_layers {Metal2 Metal4}
set corner_pin_span 240.0
set pin_edge_margin 4.0

# Lane registers, in a band below each slice
set lane_band_rows 8

# Clock muxes, side by side in a row at the south-west corner
set clock_unit_pattern *u_clock_reset*
set clock_mux_count 6
set clock_mux_x 8.0
set clock_mux_row 1

# Power grid
set supply_nets {VDD VSS}
set tap_count 5
set tap_width 40.0
set rail_width 0.44
set strap_clearance 2.0
set join_layers {TopMetal1 TopMetal2}

# TopMetal2 wider than 5 um needs 5 um to wires of the other net
set wide_spacing 5.0

# Placement
set place_density 0.60
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# Clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_cluster_diameter 60
set hold_margin 0.05

# Scan, top group
set scan_chains 24
set scan_max_length 450
set scan_enable_port scan_en
set scan_in_pattern scan_in_top
set scan_out_pattern scan_out_top
set synchronizer_pattern {*first_stage*}

# Read the kit's corners, then the slice's view of each
proc read_top_corners {} {
    read_kit_corners
    foreach corner $::corner_names {
        read_liberty -corner $corner $::slice_libs($corner)
    }
}

proc load_top_stage {name} {
    read_top_corners
    read_db $::build_dir/$name.odb
    read_constraints $::sdc_file
    apply_timing_budget
    puts "stage: loaded $name"
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_flop {inst} {
    return [expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}]
}

# The slices in name order
proc slice_insts {} {
    set slices {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $::slice_pattern [$inst getName]]} {
            lappend slices $inst
        }
    }
    if {[llength $slices] != $::slice_count} {
        utl::error FLW 40 "expected $::slice_count slices matching $::slice_pattern, found [llength $slices]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
}
