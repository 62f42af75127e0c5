# Slice detailed route

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_1_grt
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Start only from a global route that is nearly free of overflow and nearly
# meets timing
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set overflow [congestion_edges $report_dir/5_1_congestion.rpt]
if {$setup_wns < $route_slack_floor || $hold_wns < 0.0 || $overflow > $route_overflow_allowance} {
    utl::error FLW 51 [format "global route misses (setup %.3f, hold %.3f ns, %d gcell edges over capacity): not routed" \
        $setup_wns $hold_wns $overflow]
}
puts [format "route: global route meets setup by %.3f and hold by %.3f ns, %d gcell edges over capacity" \
    $setup_wns $hold_wns $overflow]

# Route the wires
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1

# Repair timing on extracted wires, at both corners, and route again
# Only ends that miss the hold margin get buffers, or the repair pads every
# end near the margin (620 buffers for 40 ends here).
use_extraction_rules $extraction_rules
repair_extracted $hold_margin $report_dir/5_2_route_drc.rpt

# Check the wires
extract_for_timing
set violations [routed_rule_violations $report_dir/5_2_route_drc.rpt route_check]
set antennas [check_antennas -report_file $report_dir/5_2_antenna.txt]
set faults [wiring_faults]
puts "route: $violations rule violations, $antennas antenna violations, $faults wiring faults"
if {$violations > 0 || $antennas > 0 || $faults > 0} {
    utl::error FLW 52 "the routed slice is not clean"
}

report_clock_arrivals core_clk $report_dir/5_2_clock.txt $clock_limits
report_utilization
check_constrained
report_stage 5_2_route
save_stage 5_2_route 1
