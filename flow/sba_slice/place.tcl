# Slice placement

source [file dirname [info script]]/setup.tcl
load_stage 2_pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place once to find where the scan flops lie, then stitch the chains
global_placement -density $place_density
source $flow_dir/scan/stitch.tcl
save_stage 3_1_stitch

# Buffer every port, the new scan ports too
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Place again with the chains, timing-driven
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Repair slew, load and fanout, the tie and scan_en trees among them
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_utilization

# Hold the stage to the flow's checks
check_constrained
check_macros
check_supplies $supply_nets
report_stage 3_place
save_stage 3_place 1

# Write an abstract for the top's early floorplans
write_abstract_lef -bloat_occupied_layers $build_dir/3_place.lef

# Write the netlist for the equivalence check, without the scan outputs,
# which the RTL ties low. The database is saved, so the ports can go.
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog $build_dir/3_place_equiv.v
