# Top-level ECO

source [file dirname [info script]]/setup.tcl
set base_stage $::env(TOP_ECO_BASE)
set patch $::env(TOP_ECO_PATCH)
load_top_stage $base_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Lock the cells of the base, so that only new and resized cells move
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}
set before [llength [$block getInsts]]

# Apply the patch, and join the supplies of any cell that it adds
source $patch
global_connect
puts "eco: $patch applied to $base_stage, [expr {[llength [$block getInsts]] - $before}] cells added"

# Legalize the new cells, then free the others again. A patch may have
# removed some, so they are found again by name.
detailed_placement
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
estimate_parasitics -placement

check_constrained
check_macros
check_supplies $supply_nets
report_stage ${base_stage}_eco
save_stage ${base_stage}_eco 1
