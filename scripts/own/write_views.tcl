# Netlist and parasitics of one level

source [file dirname [info script]]/load_level.tcl
set out_dir $::env(OWN_VIEWS)
file mkdir $out_dir
load_level $::env(OWN_DEF) $::env(OWN_SLICE_LEF)

# Write the netlist as placed, scan chains included
write_verilog $out_dir/netlist.v
puts "views: wrote $out_dir/netlist.v"

# Estimate the wires from the placement, one file a corner
estimate_parasitics -placement -spef_file $out_dir/estimate.spef
foreach corner $corner_names {
    if {![file exists $out_dir/estimate_$corner.spef]} {
        puts "FAIL: the estimate wrote no $out_dir/estimate_$corner.spef"
        exit 1
    }
}
puts "views: wrote estimated parasitics for $corner_names"
