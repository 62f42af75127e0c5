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
# to output and hide hold misses at the top.
read_kit_corner $view
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $views_sdc

# Time the model without derates, since the top derates the slice's arcs
# with its other cells
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Time on the corner's parasitics, extracted as sign-off extracts them
read_spef $final_dir/sba_slice_$view.spef

# Write the timing view
write_timing_model -corner $view -library_name sba_slice_$view -cell_name sba_slice $final_dir/sba_slice_$view.lib
report_clock_arrivals core_clk $report_dir/views_clock_$view.txt $clock_limits
puts [format "views: %s corner, setup wns %.3f, hold wns %.3f ns, wrote sba_slice_%s.lib" \
    $view [sta::worst_slack -max] [sta::worst_slack -min] $view]
