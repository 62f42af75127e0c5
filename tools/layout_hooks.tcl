# Router hooks

# The layout scripts keep to OpenROAD's commands. The few steps that need a
# command or option of the router's own call these procedures instead.

# Bound the skew that the tree builder may spend on timing
proc tree_skew_options {max_skew} {
    return [list -max_skew $max_skew]
}

# Keep nets on a range of routing layers
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Even out the standing clock trees
proc even_clock_trees {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# Repair setup and the ends that miss hold on extracted wires, then route
# again; further options go to the repair as they are
proc repair_extracted {hold_margin drc_report args} {
    repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} \
        -route_args [list -output_drc $drc_report] {*}$args
}

# Count opens, dead ends and loops in the wiring by its metal alone
proc wiring_faults {} {
    return [check_wiring]
}

# Build the clock tree with some sinks ahead of the rest. A latency on a
# clock pin becomes skew under -latency_as_skew and is then removed, so no
# SDC carries it.
proc build_clock_tree {early_pins lead args} {
    set_clock_latency -$lead $early_pins
    clock_tree_synthesis {*}$args -latency_as_skew
}

# Take the extraction rules for later extraction and repair
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Extract the routed wires for the timer, every net exactly; further
# options go to the extraction as they are
proc extract_for_timing {args} {
    extract_parasitics -for_timing -exact {*}$args
}

# Extract the routed wires into a SPEF file
proc extract_to_spef {file} {
    extract_parasitics -exact
    write_spef $file
}

# Return the rule violations of a routed layout, stored as markers
proc routed_rule_violations {drc_report marker} {
    drt::check_drc -output_file $drc_report -marker_name $marker
    return [marker_count $marker]
}
