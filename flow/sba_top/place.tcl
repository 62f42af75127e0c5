# Top-level placement

source [file dirname [info script]]/setup.tcl
load_top_stage 1_pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Place once to find where the scan flops lie, then stitch the chains
global_placement -density $place_density
source [file dirname [info script]]/scan_stitch.tcl
save_stage 2_1_stitch

# Buffer every port and give tied pins their own ties
# The port buffers are kept from the repairs, which took the one on
# cpl_valid away in one run, and sign-off asks for a buffer at every port.
# The resets' buffers drive whole trees and stay free to be sized: held at
# sg13g2_buf_4, core_rst_n missed its bound into slice 3 by 0.24 ns.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set sized_ports {core_rst_n apb_presetn}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $sized_ports} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $port_buffer_cell} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}
repair_tie_fanout [join $tie_low_cell /]
repair_tie_fanout [join $tie_high_cell /]

# Distribute scan_en and the top's core reset from the south-west corner
# Left to the timing-driven placement, which repairs as it places, scan_en
# became 1,670 small buffers and inverters put down before their loads had
# settled. Its path to slice 1 ran east to x = 3,195 um, back to the port and
# east again, 6.8 ns at the slow corner. The reset behind the top group's
# synchronizer became a row of 35 sg13g2_buf_16 along the spine, 4.3 ns to
# the east end, and missed the port's bound by 0.51 ns there. A trunk of
# buffers now runs east along the middle of the spine for each. Each trunk
# buffer feeds the next one, a buffer at the middle of the flops and clock
# gates in its stretch of the spine, and a buffer below each slice pin in
# that stretch. The loads are sorted by the first placement.
set die_width [microns [[$block getDieArea] dx]]
set stretches [expr {int(ceil($die_width / $scan_enable_stretch))}]
set stretch_width [expr {$die_width / $stretches}]
set row_top 0
foreach row [$block getRows] {
    set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set lane_bottom [expr {[microns $row_top] - $lane_band_rows * $row_height}]
set trunk_y [expr {$lane_bottom / 2}]

proc output_net {buffer} {
    return [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
}

proc distribute_along_spine {net name} {
    global stretches stretch_width lane_bottom row_height trunk_y scan_enable_buffer scan_enable_branch

    # Sort the loads by stretch
    for {set index 0} {$index < $stretches} {incr index} {
        set loads($index) {}
        set slice_loads($index) {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set index [expr {min($stretches - 1, int([microns $x] / $stretch_width))}]
        set pin [sta::db_to_sta_pin $iterm]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend slice_loads($index) [list $pin [microns $x]]
        } else {
            lappend loads($index) [list $pin [microns $x] [microns $y]]
        }
    }

    # Insert the stretch and slice buffers, then the trunk from the east end
    set cells {}
    set trunk_nets [list [get_nets [$net getName]]]
    set stretch_nets {}
    set next_trunk {}
    for {set index [expr {$stretches - 1}]} {$index >= 0} {incr index -1} {
        set feeds $next_trunk
        if {[llength $loads($index)] > 0} {
            set sum_x 0.0
            set sum_y 0.0
            foreach load $loads($index) {
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            set count [llength $loads($index)]
            set buffer [insert_buffer -buffer_cell $scan_enable_buffer -load_pins [lmap load $loads($index) {lindex $load 0}] \
                -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
                -buffer_name ${name}_stretch$index -net_name ${name}_stretch$index]
            lappend cells $buffer
            lappend stretch_nets [output_net $buffer]
            lappend feeds [get_pins [get_full_name $buffer]/A]
        }
        foreach load $slice_loads($index) {
            lassign $load pin x
            set buffer [insert_buffer -buffer_cell $scan_enable_branch -load_pins $pin \
                -location [list $x [expr {$lane_bottom - $row_height}]] \
                -buffer_name ${name}_slice -net_name ${name}_slice]
            lappend cells $buffer
            lappend feeds [get_pins [get_full_name $buffer]/A]
        }
        if {[llength $feeds] == 0} {
            continue
        }
        set buffer [insert_buffer -buffer_cell $scan_enable_buffer -load_pins $feeds \
            -location [list [expr {($index + 0.5) * $stretch_width}] $trunk_y] \
            -buffer_name ${name}_trunk$index -net_name ${name}_trunk$index]
        lappend cells $buffer
        lappend trunk_nets [output_net $buffer]
        set next_trunk [list [get_pins [get_full_name $buffer]/A]]
    }
    puts [format "%s: trunk of %d stretches of %.0f um at y = %.0f um, %d buffers" \
        [string map {_ " "} $name] $stretches $stretch_width $trunk_y [llength $cells]]
    return [list $cells $trunk_nets $stretch_nets]
}

# Take scan_en behind its port buffer, and the core reset where the top
# group's synchronizer bypass drives the most flop reset pins
set port_buffer [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
lassign [distribute_along_spine [[$port_buffer findITerm X] getNet] scan_enable] enable_cells trunk_nets stretch_nets

# Flops without a reset have their reset pins tied high, so tie nets are
# passed over.
set reset_net {}
set reset_loads 0
foreach net [$block getNets] {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set count 0
            break
        }
        if {[[$iterm getMTerm] getName] eq $reset_pin} {
            incr count
        }
    }
    if {$count > $reset_loads} {
        set reset_net $net
        set reset_loads $count
    }
}
lassign [distribute_along_spine $reset_net core_reset] cells nets stretches_of_reset
lappend enable_cells {*}$cells
lappend trunk_nets {*}$nets
lappend stretch_nets {*}$stretches_of_reset

# Keep the trunks and their buffers as built, the trunks on the upper layers.
# The slice branches stay open to the antenna diodes of the global route.
foreach buffer $enable_cells {
    set_dont_touch $buffer
}
set_dont_touch $trunk_nets
keep_net_layers $trunk_nets $scan_enable_layers

# Hold the buffers in place and leave the stretches unbuffered while the
# placement repairs, so that each stretch's tree is built on settled loads
foreach buffer $enable_cells {
    [[ord::get_db_block] findInst [get_full_name $buffer]] setPlacementStatus FIRM
}
set_dont_touch $stretch_nets

# Place again with the chains, timing-driven, the slices and muxes fixed
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
foreach buffer $enable_cells {
    [$block findInst [get_full_name $buffer]] setPlacementStatus PLACED
}
unset_dont_touch $stretch_nets

# Repair slew, load and fanout, the stretches' scan_en trees among them, then setup
repair_design -cap_margin $cap_margin
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Count the top's own cells, with buffers and ties set apart and the slices aside
set counts [dict create logic 0 buffer 0 tie 0 flop 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        dict incr counts buffer
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts tie
    } else {
        dict incr counts logic
        if {$name in [dict values $scan_twins]} {
            dict incr counts flop
        }
    }
}
puts [format "cells: %d logic cells (%d scan flops), %d buffers, %d ties" \
    [dict get $counts logic] [dict get $counts flop] [dict get $counts buffer] [dict get $counts tie]]

# Report utilization of the spine's rows, and as the specification counts it:
# cells and macros over the core
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "utilization: spine %.1f%% (cells %.0f um2 in rows of %.0f um2), core %.1f%% (with macros %.0f um2, core %.0f um2)" \
    [expr {100 * $cell_area / $row_area}] $cell_area $row_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $macro_area $core_area]

# Report the top's own paths by kind at the slow corner: worst slack, ends and
# the number of cells between them
proc report_worst {kind args} {
    set paths [find_timing_paths -path_delay max -corner slow {*}$args]
    if {[llength $paths] == 0} {
        utl::error FLW 63 "no path found for $kind"
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[$other slack] < [$path slack]} {
            set path $other
        }
    }
    set points [$path points]
    set ends [list [[[lindex $points 0] pin] instance] [[[lindex $points end] pin] instance]]
    set cells {}
    foreach point $points {
        set inst [[$point pin] instance]
        if {$inst ni $ends} {
            lappend cells $inst
        }
    }
    set depth [llength [lsort -unique $cells]]
    puts [format "timing: %-20s slack %s ns, %d cells, from %s to %s" $kind \
        [sta::format_time [$path slack] 3] $depth \
        [get_full_name [[lindex $points 0] pin]] [get_full_name [[lindex $points end] pin]]]
}
set slice_inputs [get_pins -of_objects [get_cells $slice_pattern] -filter "direction == input"]
set slice_outputs [get_pins -of_objects [get_cells $slice_pattern] -filter "direction == output"]
set flops [all_registers -edge_triggered]
set flop_data [get_pins -of_objects $flops -filter "name == D"]
report_worst "register to register" -from $flops -to $flop_data
report_worst "register to slice" -from $flops -to $slice_inputs
report_worst "slice to register" -from $slice_outputs -to $flop_data
report_worst "input to register" -from [all_inputs] -to $flop_data
report_worst "register to output" -from $flops -to [all_outputs]
report_worst "scan enable to slices" -from [get_ports $scan_enable_port] -to [get_pins -of_objects [get_cells $slice_pattern] -filter "name == $scan_enable_port"]

# Report where each unit's registers came to lie along the spine
set spans [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> unit] && [is_flop $inst]} {
        dict lappend spans $unit [microns [lindex [$inst getLocation] 0]]
    }
}
dict for {unit xs} $spans {
    set xs [lsort -real $xs]
    puts [format "unit: %-18s %5d registers, median x %6.0f um, from %6.0f to %6.0f um" $unit [llength $xs] \
        [lindex $xs [expr {[llength $xs] / 2}]] [lindex $xs 0] [lindex $xs end]]
}

# Hold the stage to the flow's checks
check_constrained
check_macros
check_supplies $supply_nets
report_stage 2_place
save_stage 2_place 1
