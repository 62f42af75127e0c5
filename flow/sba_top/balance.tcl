# Top-level branch balance on sign-off's extraction

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/groups.tcl
set ::clock_tree_built 1
load_top_stage 4_2_route
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Measure the branches on the extraction that sign-off makes of this route
set spef $::env(TOP_BALANCE_SPEF)
foreach corner $corner_names {
    read_spef -corner $corner $spef
}
puts "balance: read $spef"
set deltas [balance_deltas [branch_means] [slice_inside_sum]]
dict for {branch delta} $deltas {
    puts [format "balance: %s branch lacks %.3f ns (corners summed)" $branch $delta]
}

# Add the missing delay after each group mux. The buffers' own short nets are
# all that change, so the flow's placement estimate serves to count it.
estimate_parasitics -placement
set base [branch_means]
set pad_cells {}
global_route -start_incremental
dict for {branch delta} $deltas {
    if {$delta > $pad_tolerance} {
        delay_branch $branch [expr {[dict get $base $branch] + $delta}] placement
    }
}
detailed_placement
check_placement -verbose
foreach name $pad_cells {
    set_dont_touch [get_cells $name]
}
foreach slice [slice_insts] {
    rule_trunk $slice
}
global_route -end_incremental
puts "balance: [llength $pad_cells] buffers added after the group muxes"

# Route the new nets, then repair timing on extracted wires at both corners
detailed_route -output_drc $report_dir/4_3_balance_drc.rpt -verbose 1
use_extraction_rules $extraction_rules
repair_extracted $hold_margin $report_dir/4_3_balance_drc.rpt -setup_margin $route_setup_margin \
    -extract_args $extraction_options

# Check the wires
extract_for_timing {*}$extraction_options
set violations [routed_rule_violations $report_dir/4_3_balance_drc.rpt balance_check]
set antennas [check_antennas -report_file $report_dir/4_3_antenna.txt]
set faults [wiring_faults]
puts "balance: $violations rule violations, $antennas antenna violations, $faults wiring faults"

report_utilization
check_constrained
report_groups $report_dir/4_3_groups.txt
report_stage 4_3_balance
save_stage 4_3_balance 1
if {$violations > 0 || $antennas > 0 || $faults > 0} {
    utl::error FLW 99 "the balanced top is not clean"
}
