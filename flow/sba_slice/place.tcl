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

# Distribute scan_en and the reset by trunks
# Left to the timing-driven placement, which repairs as it places, scan_en
# became about 580 small buffers and inverters put down before their loads
# had settled, and its path to the data channel's capture flops ran through
# 22 of them, 6.8 ns at the slow corner. The reset tree behind the reset
# synchronizer's test bypass grew the same way, 19 buffers and 4.5 ns to an
# entry's flop, which set the slice's reset input 3.7 ns ahead of the clock.
# Each net now gets a trunk of buffers north through the logic column, at
# its pin where the pin lies east of the column's middle. The first
# placement sorts the loads into bands across the core, each split at the
# macro column's east edge, and each trunk buffer feeds the next one and a
# buffer at the middle of each part of its band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set bands [expr {int(ceil($core_height / $trunk_band))}]
set band_height [expr {$core_height / $bands}]
set column_edge 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_edge [expr {max($column_edge, [[$inst getBBox] xMax] / double($dbu))}]
    }
}
set column_middle [expr {($column_edge + [$core xMax] / double($dbu)) / 2}]

proc distribute_by_trunk {net pin_x name} {
    global bands band_height core_bottom column_edge column_middle dbu trunk_buffer
    set trunk_x [expr {max($pin_x, $column_middle)}]

    # Sort the loads by band and side
    for {set band 0} {$band < $bands} {incr band} {
        set loads($band,west) {}
        set loads($band,east) {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set band [expr {min($bands - 1, int(($y - $core_bottom) / $band_height))}]
        set side [expr {$x < $column_edge ? "west" : "east"}]
        lappend loads($band,$side) [list [sta::db_to_sta_pin $iterm] $x $y]
    }

    # Insert each part's buffer at the load nearest the part's middle, which
    # always lies in a row, then the trunk from the north band down
    set cells {}
    set trunk_nets [list [get_nets [$net getName]]]
    set part_nets {}
    set next_trunk {}
    for {set band [expr {$bands - 1}]} {$band >= 0} {incr band -1} {
        set feeds $next_trunk
        foreach side {west east} {
            set part $loads($band,$side)
            if {[llength $part] == 0} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach load $part {
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            set middle_x [expr {$sum_x / [llength $part]}]
            set middle_y [expr {$sum_y / [llength $part]}]
            set nearest [lindex $part 0]
            foreach load $part {
                if {abs([lindex $load 1] - $middle_x) + abs([lindex $load 2] - $middle_y) <
                    abs([lindex $nearest 1] - $middle_x) + abs([lindex $nearest 2] - $middle_y)} {
                    set nearest $load
                }
            }
            set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [lmap load $part {lindex $load 0}] \
                -location [lrange $nearest 1 2] -buffer_name ${name}_${side}$band -net_name ${name}_${side}$band]
            lappend cells $buffer
            lappend part_nets [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
            lappend feeds [get_pins [get_full_name $buffer]/A]
        }
        set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $feeds \
            -location [list $trunk_x [expr {$core_bottom + ($band + 0.5) * $band_height}]] \
            -buffer_name ${name}_trunk$band -net_name ${name}_trunk$band]
        lappend cells $buffer
        lappend trunk_nets [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
        set next_trunk [list [get_pins [get_full_name $buffer]/A]]
    }
    puts [format "trunk %s: %d bands of %.0f um at x = %.0f um, %d buffers" \
        $name $bands $band_height $trunk_x [llength $cells]]
    return [list $cells $trunk_nets $part_nets]
}

# Take scan_en behind its port buffer, and the reset where the
# synchronizer's bypass drives the flops' reset pins
set port_buffer [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
set pin_x [expr {[[[$block findBTerm $scan_enable_port] getBBox] xMin] / double($dbu)}]
lassign [distribute_by_trunk [[$port_buffer findITerm X] getNet] $pin_x scan_enable] enable_cells trunk_nets part_nets

set reset_net {}
set reset_loads 0
foreach net [$block getNets] {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $reset_pin} {
            incr count
        }
    }
    if {$count > $reset_loads} {
        set reset_net $net
        set reset_loads $count
    }
}
set pin_x [expr {[[[$block findBTerm $reset_port] getBBox] xMin] / double($dbu)}]
lassign [distribute_by_trunk $reset_net $pin_x reset] cells nets parts
lappend enable_cells {*}$cells
lappend trunk_nets {*}$nets
lappend part_nets {*}$parts

# Keep the trunks and their buffers as built, the trunks on the upper layers
foreach buffer $enable_cells {
    set_dont_touch $buffer
}
set_dont_touch $trunk_nets
keep_net_layers $trunk_nets $trunk_layers

# Hold the buffers in place and leave the parts unbuffered while the
# placement repairs, so that each part's tree is built on settled loads
foreach buffer $enable_cells {
    [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM
}
set_dont_touch $part_nets

# Place again with the chains, timing-driven
global_placement -timing_driven -density $place_density
foreach buffer $enable_cells {
    [$block findInst [get_full_name $buffer]] setPlacementStatus PLACED
}
unset_dont_touch $part_nets

# Build each part's tree on the settled loads
# The repair alone strung up to 12 buffers in a row across a part. Groups of
# nearby pins, at most the fanout limit, now get a buffer at their middle,
# level by level, until the part's own buffer drives no more than the limit.
# The buffers are kept from the repairs, and the nets from the next repair,
# which took the buffers down to the smallest size and put a small buffer
# between many of them and their loads.
proc split_near {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs [lsort -real [lmap pin $pins {lindex $pin 1}]]
    set ys [lsort -real [lmap pin $pins {lindex $pin 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $axis $pins]
    set groups [expr {([llength $sorted] + $size - 1) / $size}]
    set half [expr {($groups / 2) * $size}]
    return [concat [split_near [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_near [lrange $sorted $half end] $size]]
}
set tree_buffers {}
set tree_nets $part_nets
foreach part_net $part_nets {
    set pins {}
    foreach iterm [[$block findNet [get_full_name $part_net]] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend pins [list [sta::db_to_sta_pin $iterm] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    set level 0
    set cell $tree_leaf
    while {[llength $pins] > $max_fanout} {
        set next {}
        foreach group [split_near $pins $max_fanout] {
            set sum_x 0.0
            set sum_y 0.0
            foreach pin $group {
                set sum_x [expr {$sum_x + [lindex $pin 1]}]
                set sum_y [expr {$sum_y + [lindex $pin 2]}]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $group {lindex $pin 0}] -location [list $x $y] \
                -buffer_name [get_full_name $part_net]_$level -net_name [get_full_name $part_net]_$level]
            lappend next [list [get_pins [get_full_name $buffer]/A] $x $y]
            lappend tree_buffers $buffer
            lappend tree_nets [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
        }
        set pins $next
        set cell $tree_buffer
        incr level
    }
}
foreach buffer $tree_buffers {
    set_dont_touch $buffer
}
puts "trunks: [llength $tree_buffers] buffers in the parts' trees"
estimate_parasitics -placement

# Repair slew, load and fanout
set_dont_touch $tree_nets
repair_design
unset_dont_touch $tree_nets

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
