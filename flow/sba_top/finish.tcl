# Top-level finish

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/groups.tcl
set ::clock_tree_built 1
load_top_stage 4_3_balance
set block [ord::get_db_block]

# Fill the empty sites
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the filled layout
use_extraction_rules $extraction_rules
extract_for_timing {*}$extraction_options
set violations [routed_rule_violations $report_dir/5_final_drc.rpt final_check]
set antennas [check_antennas -report_file $report_dir/5_final_antenna.txt]
set faults [wiring_faults]
puts "finish: $violations rule violations, $antennas antenna violations, $faults wiring faults"
check_supplies $supply_nets
check_macros

# Report the hold buffers' share of the cell area, fill left out
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "finish: %d hold buffers, %.0f um2, %.1f%% of the cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]

# Report the groups on this extraction too. They are judged on sign-off's
# extraction by the stagger check, since this one reads the slices' trunks
# early.
report_utilization
check_constrained
report_groups $report_dir/5_final_groups.txt
report_stage 5_final

# Write the final DEF and netlist
file mkdir $build_dir/final
write_def $build_dir/final/sba_top.def
write_verilog -remove_cells $fill_cells $build_dir/final/sba_top.v
save_stage 5_final
if {$violations > 0 || $antennas > 0 || $faults > 0} {
    utl::error FLW 95 "the finished top is not clean"
}
