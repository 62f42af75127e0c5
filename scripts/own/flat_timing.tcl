# Flat timing across the hierarchy

source [file dirname [info script]]/load_level.tcl
set modes $::env(OWN_MODES)
set stage $::env(OWN_STAGE)
set report_dir $::env(OWN_REPORTS)
file mkdir $report_dir

check_block_inputs
foreach mode $modes {
    require_file [mode_constraints $mode] "constraints of mode $mode"
}
read_block_netlists

set results {}
set failures {}
foreach mode $modes {
    link_block
    load_mode $mode

    # Take the worst setup and hold slack at each corner
    foreach corner $corner_names {
        set setup [sta::worst_slack -max -corner $corner]
        set setup_total [sta::total_negative_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        set hold_total [sta::total_negative_slack -min -corner $corner]
        set file $report_dir/${mode}_$corner.txt
        report_checks -path_delay max -corner $corner -format full_clock_expanded > $file
        report_checks -path_delay min -corner $corner -format full_clock_expanded >> $file
        report_checks -path_delay max -corner $corner -group_path_count 10 >> $file
        report_checks -path_delay min -corner $corner -group_path_count 10 >> $file
        puts [format "flat: %-8s %-5s setup wns %8.3f tns %10.3f, hold wns %8.3f tns %10.3f ns" \
            $mode $corner $setup $setup_total $hold $hold_total]
        lappend results [list $mode $corner $setup $setup_total $hold $hold_total]
        if {$setup < 0} {
            lappend failures [format "%s %s setup %.3f" $mode $corner $setup]
        }
        if {$hold < 0} {
            lappend failures [format "%s %s hold %.3f" $mode $corner $hold]
        }
    }
}

# Write the table for the run record
set table [open $report_dir/flat_timing.txt w]
puts $table "mode corner setup_wns setup_tns hold_wns hold_tns"
foreach row $results {
    lassign $row mode corner setup setup_total hold hold_total
    puts $table [format "%s %s %.3f %.3f %.3f %.3f" $mode $corner $setup $setup_total $hold $hold_total]
}
close $table

set worst_setup [tcl::mathfunc::min {*}[lmap row $results {lindex $row 2}]]
set worst_hold [tcl::mathfunc::min {*}[lmap row $results {lindex $row 4}]]
set summary [format "worst setup %.3f ns and hold %.3f ns over %d modes and %d corners on the %s netlists" \
    $worst_setup $worst_hold [llength $modes] [llength $corner_names] $stage]
if {[llength $failures] > 0} {
    puts "FAIL: [join [lrange $failures 0 5] {, }], $summary"
    exit 1
}
puts "PASS: $summary"
