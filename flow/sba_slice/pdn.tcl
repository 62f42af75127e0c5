# Slice power grid

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan

# Join cell and SRAM supplies to the slice's two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put a VDD strap over the halo east of the macro column
# The via stacks under a TopMetal1 strap take half of a gcell's vertical
# tracks. With the straps at a quarter pitch, two stood 10 and 40 um east of
# the halo, where the routes round the data banks' corners turn, and 24
# gcell edges there ended over capacity at global route. Over the halo the
# rows are cut and no stack stands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_edge 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_edge [expr {max($column_edge, [[$inst getBBox] xMax] / double($dbu))}]
    }
}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {fmod($column_edge + $macro_halo_x / 2 - $top_strap_width / 2 - $core_left, $top_strap_pitch)}]

# Build the core grid. Metal1 rails reach the TopMetal1 straps through via
# stacks. Metal5 straps are kept to the SRAMs: they would run parallel to the
# rails, carry nothing that the stacks do not, and block the stacks wherever
# one passes under a TopMetal1 strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap5_width -pitch $macro_strap5_pitch \
    -spacing [expr {$macro_strap5_pitch / 2 - $macro_strap5_width}] -offset [expr {$macro_strap5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
puts [format "supplies: VDD straps on TopMetal1 every %.0f um from %.2f um" $top_strap_pitch [expr {$core_left + $strap_offset}]]
check_supplies $supply_nets
save_stage 2_pdn
