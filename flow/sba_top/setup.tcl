# Top-level flow settings

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/cells.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/../tools/layout_hooks.tcl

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

# The die frozen with release 1.0's RTL. Its height leaves the spine 91 rows,
# one fewer than the top's cells ask for at 55%.
set frozen_die {4968.96 1763.16}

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

# Clock muxes, side by side in a row near the south-west corner. They start
# under the first slice's first VDD strap, since the balancing buffers stack
# up beside them, and from x = 8 um the rails alone fed that cluster (26 mV
# of VSS drop in func).
set clock_unit_pattern *u_clock_reset*
set clock_mux_count 6
set clock_mux_x 66.0
set clock_mux_row 1

# Power grid
set supply_nets {VDD VSS}
set tap_count 5
set tap_width 40.0
# TopMetal1 wider than 30 um needs slits (the kit's rule Slt.c.TM1), so a VDD
# tap's jumper under the VSS bus is drawn as strips
set top_metal1_max_width 30.0
set top_metal1_strip_gap 3.0
set rail_width 0.44
set strap_clearance 2.0
set join_layers {TopMetal1 TopMetal2}

# TopMetal2 wider than 5 um needs 5 um to wires of the other net
set wide_spacing 5.0

# Placement
set place_density 0.60
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# Trunks of scan_en and the core reset along the spine, one stretch of the
# spine per trunk buffer, on the layers of the clock trunks
set reset_pin RESET_B
set scan_enable_buffer sg13g2_buf_8
set scan_enable_branch sg13g2_buf_4
set scan_enable_stretch 600.0
set scan_enable_layers Metal4-Metal5

# Clock tree of the top group
# Leaf clusters may span 200 um. At 60 um most leaf buffers drove two or
# three flops, and the leaves took 12.7% of the cell area.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_cluster_diameter 200
set clock_upper_layers Metal4-Metal5
set clock_max_skew 0.25
set clock_gate_cell sg13g2_slgcp_1
set hold_margin 0.08
set clock_port_buffer sg13g2_buf_8
set clock_ports {core_clk apb_pclk shift_clk_top shift_clk_s0 shift_clk_s1 shift_clk_s2 shift_clk_s3}

# Group muxes and the slices' trunks
set group_muxes {
    top    u_clock_reset.u_top_mux.u_cell
    apb    u_clock_reset.u_apb_mux.u_cell
    slice0 u_clock_reset.u_slice0_mux.u_cell
    slice1 u_clock_reset.u_slice1_mux.u_cell
    slice2 u_clock_reset.u_slice2_mux.u_cell
    slice3 u_clock_reset.u_slice3_mux.u_cell
}
set trunk_buffer sg13g2_buf_16
set trunk_spacing 1000.0
set trunk_first_gap 20.0
set trunk_layers Metal4-Metal5
set trunk_rows_below_lanes 3

# Balancing: buffers after a group mux delay its branch in steps of about
# 0.1 ns at the slow corner
set pad_buffer sg13g2_buf_4
set pad_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
set pad_tolerance 0.04

# Derates of the timing budget, applied to the slice's own insertion too
set derate_early 0.95
set derate_late 1.05

# Group limits of the specification, shift clocks 4 ns apart
set stagger_spacing 4.0
set stagger_gap_min 3.0
set group_mean_match 0.3
set group_shift_skew_max 0.5
set insertion_max 5.1

# Routing
# Metal2 and Metal3 lose most of their global capacity to pin access. A
# detailed route starts only from a global route within the slack floor.
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set route_slack_floor -0.05
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Flat timing of the final netlists read the top's own paths up to 0.15 ns
# slower than sign-off did on the same parasitics, and sign-off read a long
# spine net driven by small cells 0.26 ns slower than the layout's extraction
# (u_spine0.fold_pslot[1] to u_lockstep_check.mismatch, -0.034 ns at 0.25).
# Setup is therefore repaired to 0.35 ns more than sign-off needs.
set route_setup_margin 0.35

# Sign-off reads wire capacitance 12% above nominal at the slow corner, and a
# port buffer on drv_stripe[15] drove 303.5 fF there against its 300 fF
# limit, so repair keeps 15% of each limit in hand.
set cap_margin 15

# Extract wire resistance from the technology LEF, not from the rules. With
# the rules' values, long top nets read half the resistance that sign-off's
# extraction gives them (cpl_stripe[11], 769 against 1,577 ohms); from the LEF
# they read within 21% of it.
set extraction_options {-lef_res}
set west_margin_layers {Metal2 Metal4 TopMetal1}

# Finish
# Decap cells break the kit's Metal1 spacing rule (M1.b), so only plain fill
# cells go in.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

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

# Give each via layer the kit's resistance a cut. The platform's wire values
# set 2 ohms against the kit's 20 on Via1 to Via4, and sign-off extracts with
# the kit's; with the platform's, the clock trunk to slice 3 read 0.17 ns
# early at the fast corner.
proc use_kit_vias {} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
            set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
        }
    }
}

proc time_top_stage {} {
    read_constraints $::sdc_file
    apply_timing_budget
    use_kit_vias
}

proc load_top_stage {name} {
    read_top_corners
    read_db $::build_dir/$name.odb
    time_top_stage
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
