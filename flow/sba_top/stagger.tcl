# Clock groups on sign-off's extraction

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/groups.tcl
set ::clock_tree_built 1
load_top_stage 5_final

# Read the extraction that sign-off makes, the same for every corner
set spef $::env(TOP_STAGGER_SPEF)
if {![file exists $spef]} {
    utl::error FLW 97 "no parasitics $spef"
}
foreach corner $corner_names {
    read_spef -corner $corner $spef
}
puts "stagger: read $spef"

# Report the groups and the gaps, and fail on a miss
set misses [report_groups $report_dir/stagger.txt]
if {[llength $misses] > 0} {
    utl::error FLW 98 "clock groups miss their limits on sign-off's extraction: [join $misses {, }]"
}
puts "stagger: every group within its limits on sign-off's extraction"
