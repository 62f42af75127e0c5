# Top-level power grid

source [file dirname [info script]]/setup.tcl

load_top_stage 1_floorplan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

# Join every supply pin, cells and slices alike
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the heights of the spine, the slices' north edge and the buses
set slices [slice_insts]
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set spine_top [microns [[[lindex $slices 0] getBBox] yMin]]
set slice_top [microns [[[lindex $slices 0] getBBox] yMax]]
set vdd_bus_bottom [expr {$slice_top + $slice_bus_gap}]
set vdd_bus_top [expr {$vdd_bus_bottom + $bus_width}]
set vss_bus_bottom [expr {$vdd_bus_top + $bus_gap}]
set vss_bus_top [expr {$vss_bus_bottom + $bus_width}]
if {$vss_bus_top + $tap_band > $die_top + 0.01} {
    utl::error FLW 50 "the north margin has no room for the buses and the tap band"
}
puts "grid: spine to [format %.2f $spine_top], slices to [format %.2f $slice_top], VDD bus [format %.2f $vdd_bus_bottom]-[format %.2f $vdd_bus_top], VSS bus [format %.2f $vss_bus_bottom]-[format %.2f $vss_bus_top]"

# Collect the slices' TopMetal1 supply straps, as {x_min x_max} in microns, one
# for each strap however many boxes the abstract gives it
proc slice_straps {net_name} {
    set straps {}
    foreach slice [slice_insts] {
        if {[$slice getOrient] ne "R0"} {
            utl::error FLW 51 "[$slice getName] is not in R0, so its straps can't be read off its origin"
        }
        lassign [$slice getOrigin] origin_x origin_y
        set mterm [[$slice getMaster] findMTerm $net_name]
        if {$mterm eq "NULL"} {
            utl::error FLW 52 "[$slice getName] has no $net_name pin"
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    continue
                }
                lappend straps [list [microns [expr {[$box xMin] + $origin_x}]] [microns [expr {[$box xMax] + $origin_x}]]]
            }
        }
    }
    if {[llength $straps] == 0} {
        utl::error FLW 53 "the slices have no $net_name straps on TopMetal1"
    }
    return [lsort -unique -real -index 0 $straps]
}

proc draw {swire layer x_min y_min x_max y_max} {
    odb::dbSBox_create $swire $layer [dbu $x_min] [dbu $y_min] [dbu $x_max] [dbu $y_max] STRIPE
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set vdd_straps [slice_straps VDD]
set vss_straps [slice_straps VSS]

# Buses along the north margin, the full width
set die_width [microns [$die xMax]]
draw $vdd_wire $top_metal2 0 $vdd_bus_bottom $die_width $vdd_bus_top
draw $vss_wire $top_metal2 0 $vss_bus_bottom $die_width $vss_bus_top

# VDD straps run on TopMetal2 from the south edge of the spine into the VDD bus,
# over each slice's VDD strap, with a TopMetal1 strap under them in the spine
# that ends short of the slice
set strap_bottom 0.5
set spine_strap_top [expr {$spine_top - $strap_clearance}]
foreach strap $vdd_straps {
    lassign $strap x_min x_max
    draw $vdd_wire $top_metal2 $x_min $strap_bottom $x_max $vdd_bus_top
    draw $vdd_wire $top_metal1 $x_min $strap_bottom $x_max $spine_strap_top
}

# VSS straps stop short of the VDD bus and pass under it on TopMetal1 to the
# VSS bus. The jumper starts a strap clearance north of the slice, since the
# slice's abstract blocks TopMetal1 over its whole outline and the layer asks
# 1.64 um of spacing. At 1 um the router's check found each jumper too close.
set vss_strap_top [expr {$vdd_bus_bottom - $wide_spacing}]
set jumper_bottom [expr {$slice_top + $strap_clearance}]
set jumper_top [expr {$vss_bus_bottom + $bus_width / 2}]
if {$vss_strap_top - $jumper_bottom < 2.0} {
    utl::error FLW 54 "the gap over the slices leaves no overlap for the VSS jumpers"
}
foreach strap $vss_straps {
    lassign $strap x_min x_max
    draw $vss_wire $top_metal2 $x_min $strap_bottom $x_max $vss_strap_top
    draw $vss_wire $top_metal1 $x_min $strap_bottom $x_max $spine_strap_top
    draw $vss_wire $top_metal1 $x_min $jumper_bottom $x_max $jumper_top
}
puts "grid: [llength $vdd_straps] VDD and [llength $vss_straps] VSS straps over the slices and the spine"

# Five taps a net along the north edge. VSS taps rise from their bus to the edge.
# VDD taps stand in the tap band and reach the VDD bus under the VSS bus on
# TopMetal1, midway between two VSS jumpers.
proc nearest_strap_centre {straps x} {
    set best {}
    foreach strap $straps {
        set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
            set best $centre
        }
    }
    return $best
}

proc make_tap {net_name x_min y_min x_max y_max} {
    set bterm [$::block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$::block findNet $net_name] $net_name]
        $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $::top_metal2 [dbu $x_min] [dbu $y_min] [dbu $x_max] [dbu $y_max]
    $bpin setPlacementStatus FIRM
    return [format "%s TopMetal2 %.2f %.2f" $net_name [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
}

set tap_bottom [expr {$vss_bus_top + $wide_spacing}]
set taps {}
for {set index 0} {$index < $tap_count} {incr index} {
    set nominal [expr {$die_width * (2 * $index + 1) / (2.0 * $tap_count)}]

    set x [nearest_strap_centre $vdd_straps $nominal]
    set x_min [expr {$x - $tap_width / 2}]
    set x_max [expr {$x + $tap_width / 2}]
    draw $vdd_wire $top_metal2 $x_min $tap_bottom $x_max $die_top
    set strips [expr {int(ceil(($tap_width + $top_metal1_strip_gap) / ($top_metal1_max_width + $top_metal1_strip_gap)))}]
    set strip_width [expr {($tap_width - ($strips - 1) * $top_metal1_strip_gap) / $strips}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set strip_min [expr {$x_min + $strip * ($strip_width + $top_metal1_strip_gap)}]
        draw $vdd_wire $top_metal1 $strip_min [expr {$vdd_bus_bottom + 1.0}] [expr {$strip_min + $strip_width}] [expr {$die_top - 1.0}]
    }
    lappend taps [make_tap VDD $x_min $tap_bottom $x_max $die_top]

    # Keep the VSS tap three tap widths east of its VDD tap
    set x [nearest_strap_centre $vss_straps [expr {$nominal + 3 * $tap_width}]]
    set x_min [expr {$x - $tap_width / 2}]
    set x_max [expr {$x + $tap_width / 2}]
    draw $vss_wire $top_metal2 $x_min $vss_bus_top $x_max $die_top
    lappend taps [make_tap VSS $x_min $tap_bottom $x_max $die_top]
}

# Rails in the spine, and vias wherever two layers of one net overlap: rails to
# the spine straps, spine straps and jumpers to TopMetal2, and the slices'
# TopMetal1 straps to the TopMetal2 straps over them
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer Metal1 -width $rail_width -followpins
define_pdn_grid -name drawn -existing
add_pdn_connect -grid drawn -layers {Metal1 TopMetal1}
add_pdn_connect -grid drawn -layers $join_layers
set slice_names {}
foreach slice $slices {
    lappend slice_names ^[$slice getName]\$
}
define_pdn_grid -name slices -macro -instances $slice_names -grid_over_boundary
add_pdn_connect -grid slices -layers $join_layers
pdngen -dont_add_pins

# Write the taps for the constraints' power sources
set tap_file [open $report_dir/power_taps.txt w]
puts $tap_file "# net layer x_um y_um"
foreach tap $taps {
    puts $tap_file $tap
    puts "tap: $tap"
}
close $tap_file

check_supplies $supply_nets
save_stage 1_pdn
