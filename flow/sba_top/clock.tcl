# Top-level clock tree

source [file dirname [info script]]/setup.tcl
load_top_stage 2_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Build a tree behind each group mux at the south-west corner. The cells'
# fanout limit of 8 binds the leaves too.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Give each trunk, from its group mux through the tree's buffers to the
# slice's clock pin, double width and spacing
proc trunk_nets {iterm} {
    set nets {}
    while {1} {
        set net [$iterm getNet]
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            break
        }
        set iterm [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    }
    return $nets
}

create_ndr -name clock_trunk -width *2 -spacing *2
foreach slice [slice_insts] {
    set nets [trunk_nets [$slice findITerm clk]]
    foreach net $nets {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    puts "clock: trunk to [$slice getName]/clk, [llength $nets] nets at double width and spacing"
}

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
apply_timing_budget
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the insertion delay to each slice's clock pin
foreach slice [slice_insts] {
    set pin [get_pins [$slice getName]/clk]
    puts [format "clock: insertion to %s/clk %.3f ns (slow, rising)" [$slice getName] \
        [get_property $pin arrival_max_rise]]
}

# Repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constrained
report_clock_skew -setup -corner slow > $report_dir/3_cts_skew.txt
report_stage 3_cts
save_stage 3_cts 1
