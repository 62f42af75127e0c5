# Slice hand-off views

source [file dirname [info script]]/setup.tcl
set view $::env(SLICE_VIEW)
set final_dir $build_dir/final

# Write the abstract from the finished layout
if {$view eq "lef"} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $final_dir/sba_slice.lef
    puts "views: wrote $final_dir/sba_slice.lef"
    exit
}

# Load the finished layout with this corner alone
# With several corners loaded, every view would take the slow corner's clock
# to output and hide hold misses at the top. The Liberty is the one that
# sign-off and flat timing read, the flow platform's copy where it has one
# (revision 0.1.3 of the standard cells against the kit's 0.1.4). With the
# kit's, the views read hold into the slice about 0.015 ns worse than the
# flat netlist.
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
proc signoff_liberty {file} {
    set copy $::platform_lib_dir/[file tail $file]
    if {[file exists $copy]} {
        return $copy
    }
    return $file
}
define_corners $view
read_liberty -corner $view [signoff_liberty $kit_dir/sg13g2_stdcell/lib/$corner_cells($view).lib]
foreach macro $sram_macros {
    read_liberty -corner $view [signoff_liberty $kit_dir/sg13g2_sram/lib/${macro}_$corner_srams($view).lib]
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# Keep the budget's 5% derates from the constraints
# The top derates a model's delay arcs but not its setup and hold arcs, so
# the derates of the slice's own clock and data paths must be inside those.
# Written without them, the views read hold into the slice 0.04 to 0.06 ns
# better than the flat netlist. The clock to output arcs come out the same
# either way.
read_constraints $views_sdc

# Time on the corner's parasitics, extracted as sign-off extracts them
read_spef $final_dir/sba_slice_$view.spef

# Write the timing view
write_timing_model -corner $view -library_name sba_slice_$view -cell_name sba_slice $final_dir/sba_slice_$view.lib
report_clock_arrivals core_clk $report_dir/views_clock_$view.txt $clock_limits
puts [format "views: %s corner, setup wns %.3f, hold wns %.3f ns, wrote sba_slice_%s.lib" \
    $view [sta::worst_slack -max] [sta::worst_slack -min] $view]
