# Slice floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist and constraints
read_kit_lefs
read_kit_corners
read_verilog $netlist
link_design $design
read_constraints $sdc_file
apply_timing_budget

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sum the netlist's cells, macros and the growth that scan will add
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        incr flop_count
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
}

# Size the core from the target utilization, then snap it to rows and sites
set grown_area [expr {$cell_area * (1.0 + $tree_and_repair_growth) + $scan_growth}]
set core_area [expr {($grown_area + $macro_area) / $target_utilization}]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {$site_width * round(sqrt($core_area / $height_to_width) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
set derived_die [list $die_width $die_height]

# Take the frozen die, and report the utilization that the estimate gives in it
if {[llength $frozen_die] == 2} {
    lassign $frozen_die die_width die_height
    set core_width [expr {$die_width - 2 * $die_margin_x}]
    set core_height [expr {$die_height - 2 * $die_margin_y}]
}
set expected_utilization [expr {($grown_area + $macro_area) / ($core_width * $core_height)}]

set outline [open $report_dir/outline.txt w]
foreach channel [list stdout $outline] {
    puts $channel "outline: synthesized cell area      [format %10.0f $cell_area] um2"
    puts $channel "outline: scan swap of $flop_count flops   [format %10.0f $scan_growth] um2"
    puts $channel "outline: tree and repair, [format %2.0f [expr {100 * $tree_and_repair_growth}]]%      [format %10.0f [expr {$cell_area * $tree_and_repair_growth}]] um2"
    puts $channel "outline: cells after growth        [format %10.0f $grown_area] um2"
    puts $channel "outline: macros                    [format %10.0f $macro_area] um2"
    puts $channel "outline: core at [format %.0f [expr {100 * $target_utilization}]]% utilization    [format %10.0f $core_area] um2"
    puts $channel "outline: derived die [format %.2f [lindex $derived_die 0]] x [format %.2f [lindex $derived_die 1]] um"
    puts $channel "outline: core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"
    puts $channel "outline: expected utilization      [format %10.1f [expr {100 * $expected_utilization}]]%"
}
close $outline

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# Put the tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Find the banks by their macros
set data_banks {}
set parity_banks {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $sram_data} {
        lappend data_banks $inst
    } elseif {$master_name eq $sram_parity} {
        lappend parity_banks $inst
    }
}
if {[llength $data_banks] != 2 || [llength $parity_banks] != 2} {
    utl::error FLW 10 "expected two data and two parity banks, found [llength $data_banks] and [llength $parity_banks]"
}
set data_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_banks]
set parity_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parity_banks]

# Stack the column from the north-west corner, a corridor in from the west
# edge. The SRAM pins are all on one edge, so the lower bank of each pair is
# mirrored (MX) to face its partner across the channel that holds the capture
# flops.
set core [$block getCoreArea]
set column_x [expr {[microns [$core xMin]] + $west_corridor}]
set column_top [microns [$core yMax]]
proc place_bank {inst x y orient} {
    set y [expr {$::track_pitch_y * floor($y / $::track_pitch_y)}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    puts "macro: [$inst getName] at ([format %.2f $x], [format %.2f $y]) $orient"
    return $y
}
set parity_height [microns [[[lindex $parity_banks 0] getMaster] getHeight]]
set data_height [microns [[[lindex $data_banks 0] getMaster] getHeight]]

set y [expr {$column_top - $parity_height}]
set parity_upper_y [place_bank [lindex $parity_banks 1] $column_x $y R0]
set y [expr {$parity_upper_y - $parity_channel - $parity_height}]
set parity_lower_y [place_bank [lindex $parity_banks 0] $column_x $y MX]
set y [expr {$parity_lower_y - $pair_gap - $data_height}]
set data_upper_y [place_bank [lindex $data_banks 1] $column_x $y R0]
set y [expr {$data_upper_y - $data_channel - $data_height}]
set data_lower_y [place_bank [lindex $data_banks 0] $column_x $y MX]
if {$data_lower_y - $macro_halo_y < [microns [$core yMin]] + 20 * $row_height} {
    utl::error FLW 11 "the macro column leaves no south band"
}

# Keep cells out of a halo round every macro
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Swap the flops for their scan twins before the grid is built
source $flow_dir/scan/swap.tcl

# Place each capture flop in its channel, in front of the SRAM output that
# it samples, in the rows nearest its bank's pin edge. The flops are fixed,
# so no later step pulls them away from the pins.
proc capture_pins {bank} {
    set pins {}
    foreach iterm [$bank getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [[$inst getMaster] getName] in [dict values $::scan_twins]} {
                set box [$iterm getBBox]
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
            }
        }
    }
    return [lsort -integer -index 0 $pins]
}

proc place_capture_flops {bank rows} {
    set ends {}
    foreach row $rows {
        lappend ends [[$row getBBox] xMin]
    }
    set site [[lindex $rows 0] getSpacing]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set placed 0
    foreach pin [capture_pins $bank] {
        lassign $pin x inst
        set width [[$inst getMaster] getWidth]

        # Take the row that keeps the flop nearest its pin
        set best -1
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set row [lindex $rows $index]
            set origin [[$row getBBox] xMin]
            set ideal [expr {$origin + $site * round(double($x - $width / 2 - $origin) / $site)}]
            set left [expr {max($ideal, [lindex $ends $index])}]
            set cost [expr {abs($left - $ideal) + $index * $row_height}]
            if {$left + $width <= [[$row getBBox] xMax] && ($best < 0 || $cost < $best_cost)} {
                set best $index
                set best_cost $cost
                set best_left $left
            }
        }
        if {$best < 0} {
            utl::error FLW 13 "the channel has no room for the capture flops of [$bank getName]"
        }
        set row [lindex $rows $best]
        $inst setOrient [$row getOrient]
        $inst setLocation $best_left [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lset ends $best [expr {$best_left + $width}]
        incr placed
    }
    puts "capture: $placed flops of [$bank getName] placed at its pins"
}

# Rows of a channel, nearest the lower bank first
proc channel_rows {y_min y_max} {
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= round($y_min * $::dbu) && [$box yMax] <= round($y_max * $::dbu)} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $rows] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}

set rows [channel_rows [expr {$data_lower_y + $data_height}] $data_upper_y]
place_capture_flops [lindex $data_banks 0] $rows
place_capture_flops [lindex $data_banks 1] [lreverse $rows]
set rows [channel_rows [expr {$parity_lower_y + $parity_height}] $parity_upper_y]
place_capture_flops [lindex $parity_banks 0] $rows
place_capture_flops [lindex $parity_banks 1] [lreverse $rows]

# Sort the signal pins into their groups
proc group_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && $name ni $::pins_taken} {
                lappend group $name
                lappend ::pins_taken $name
            }
        }
        lappend pins {*}[lsort -dictionary $group]
    }
    return $pins
}
set pins_taken {}
set clock_pins [group_pins $pin_clock_group]
set west_pins [group_pins $pin_groups_west]
set east_pins [group_pins $pin_groups_east]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $pins_taken} {
        utl::error FLW 12 "port [$bterm getName] belongs to no pin group"
    }
}

# Spread each side at one pitch, on the pin layer's tracks
set middle [expr {$track_pitch_x * round($die_width / 2 / $track_pitch_x)}]
set side_room [expr {$middle - $pin_clock_gap - $pin_edge_margin}]
set side_count [expr {max([llength $west_pins], [llength $east_pins])}]
set pin_pitch [expr {$track_pitch_x * floor($side_room / $side_count / $track_pitch_x)}]
puts "pins: [llength $west_pins] west, [llength $clock_pins] in the middle, [llength $east_pins] east, pitch [format %.2f $pin_pitch] um on $pin_layer"

set x [expr {$middle - $pin_clock_gap - ([llength $west_pins] - 1) * $pin_pitch}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}
set x $middle
foreach pin $clock_pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}
set x [expr {max($x, $middle + $pin_clock_gap)}]
foreach pin $east_pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

check_macros
save_stage 2_floorplan
