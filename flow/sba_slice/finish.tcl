# Slice finish

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route

# Fill the empty sites
# Decap cells break the kit's Metal1 spacing rule (M1.b), so only plain fill
# cells go in.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the filled layout
use_extraction_rules $extraction_rules
extract_for_timing
set violations [routed_rule_violations $report_dir/6_final_drc.rpt final_check]
set antennas [check_antennas -report_file $report_dir/6_final_antenna.txt]
set faults [wiring_faults]
puts "finish: $violations rule violations, $antennas antenna violations, $faults wiring faults"
if {$violations > 0 || $antennas > 0 || $faults > 0} {
    utl::error FLW 53 "the finished slice is not clean"
}
check_supplies $supply_nets
check_macros

report_clock_arrivals core_clk $report_dir/6_final_clock.txt $clock_limits
report_utilization
check_constrained
report_stage 6_final

# Write the final DEF and netlist
file mkdir $build_dir/final
write_def $build_dir/final/sba_slice.def
write_verilog -remove_cells $fill_cells $build_dir/final/sba_slice.v
save_stage 6_final
