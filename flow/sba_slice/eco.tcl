# Slice ECO

source [file dirname [info script]]/setup.tcl
set eco_from $::env(ECO_FROM)
set eco_script $::env(ECO_SCRIPT)

# Read the constraints against the built tree on a stage that has one
set ::clock_tree_built [expr {$eco_from ni {2_floorplan 2_pdn 3_1_stitch 3_place}}]
load_stage $eco_from
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Apply the change, which is written against this stage's database
puts "eco: applying $eco_script to $eco_from"
source $eco_script

# Repair and legalize around the change
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constrained
check_macros
check_supplies $supply_nets
report_stage 5_eco
save_stage 5_eco 1
