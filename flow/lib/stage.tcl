# Stage databases and reports

proc load_stage {name} {
    read_kit_corners
    read_db $::build_dir/$name.odb
    read_constraints $::sdc_file
    apply_timing_budget
    puts "stage: loaded $name"
}

proc save_stage {name {with_def 0}} {
    write_db $::build_dir/$name.odb
    if {$with_def} {
        write_def $::build_dir/$name.def
    }
    puts "stage: saved $name"
}

# Time with the budget's 5% derate and the platform's wire values, also
# where the constraints leave the derate out
proc apply_timing_budget {} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    source $::rc_file
}

# Write the timing and area figures of a stage, and print the summary line
proc report_stage {name} {
    set file $::report_dir/$name.txt
    set setup_wns [sta::worst_slack -max -corner slow]
    set setup_tns [sta::total_negative_slack -max -corner slow]
    set hold_wns [sta::worst_slack -min -corner fast]
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $file
    report_checks -path_delay min -corner fast -group_path_count 5 >> $file
    report_design_area >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set area [sta::format_area [rsz::design_area] 0]
    puts [format "stage %s: setup wns %.3f tns %.2f (slow), hold wns %.3f (fast), design area %s um2" \
        $name $setup_wns $setup_tns $hold_wns $area]
}

# Print utilization as the specification counts it: cells and macros over the core
proc report_utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
}
