# Top-level detailed route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/groups.tcl
set ::clock_tree_built 1
load_top_stage 4_1_grt
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Start only from a global route that nearly meets timing
# The constraints are read again once the routes are estimated, since each
# port's reference register is chosen when they are read, and chosen without
# wires it put the core clock's outputs 0.011 ns apart from the reading with
# them, which sign-off's resembles.
estimate_parasitics -global_routing
time_top_stage
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
if {$setup_wns < $route_slack_floor || $hold_wns < 0.0} {
    utl::error FLW 92 [format "global route misses timing (setup %.3f, hold %.3f ns): not routed" $setup_wns $hold_wns]
}
puts [format "route: global route meets setup by %.3f and hold by %.3f ns" $setup_wns $hold_wns]

# Route the wires
detailed_route -output_drc $report_dir/4_2_route_drc.rpt -verbose 1

# Repair timing on extracted wires, at both corners, and route again. Only
# ends that miss the hold margin get buffers, since the clock stage and the
# global route have padded the rest. Setup keeps a margin for sign-off's
# larger wire capacitance at the slow corner.
use_extraction_rules $extraction_rules
repair_extracted $hold_margin $report_dir/4_2_route_drc.rpt -setup_margin $route_setup_margin \
    -extract_args $extraction_options

# Check the wires
extract_for_timing {*}$extraction_options
set violations [routed_rule_violations $report_dir/4_2_route_drc.rpt route_check]
set antennas [check_antennas -report_file $report_dir/4_2_antenna.txt]
set faults [wiring_faults]
puts "route: $violations rule violations, $antennas antenna violations, $faults wiring faults"

report_utilization
check_constrained
set misses [report_groups $report_dir/4_2_groups.txt]
report_stage 4_2_route
save_stage 4_2_route 1
if {$violations > 0 || $antennas > 0 || $faults > 0} {
    utl::error FLW 93 "the routed top is not clean"
}
if {[llength $misses] > 0} {
    utl::error FLW 94 "clock groups miss their limits: [join $misses {, }]"
}
