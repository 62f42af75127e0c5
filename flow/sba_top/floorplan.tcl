# Top-level floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist and constraints
read_kit_lefs
read_lef $slice_lef
read_top_corners
read_verilog $netlist
link_design $design
time_top_stage

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sum the top's own cells and the growth that scan will add
set cell_area 0.0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        incr flop_count
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
}

# Take the slice's size from its abstract
set slices [slice_insts]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set site [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Width: margins, slices and channels. Height: spine rows for the grown cells,
# the slices, and the north margin with the supply buses.
set die_width [expr {$west_margin + $slice_count * $slice_width + ($slice_count - 1) * $channel_width + $east_margin}]
set die_width [expr {$site_width * ceil($die_width / $site_width)}]
set grown_area [expr {$cell_area * (1.0 + $tree_and_repair_growth) + $scan_growth}]
set spine_rows [expr {int(ceil($grown_area / $spine_utilization / $die_width / $row_height))}]
set rows_top [expr {$core_bottom + $spine_rows * $row_height}]
set spine_height [expr {$track_pitch_y * ceil(($rows_top + $slice_spine_gap) / $track_pitch_y)}]
set north_margin [expr {$slice_bus_gap + 2 * $bus_width + $bus_gap + $tap_band}]
set die_height [expr {$spine_height + $slice_height + $north_margin}]
set die_height [expr {$track_pitch_y * ceil($die_height / $track_pitch_y)}]
set north_margin [expr {$die_height - $spine_height - $slice_height}]
set derived_die [list $die_width $die_height]

# Take the frozen die, whose height leaves the spine the rows under the
# slices and the north margin
if {[llength $frozen_die] == 2} {
    if {abs([lindex $frozen_die 0] - $die_width) > 0.005} {
        utl::error FLW 65 "the slices and channels need a die [format %.2f $die_width] um wide, the frozen die is [lindex $frozen_die 0] um"
    }
    set die_height [lindex $frozen_die 1]
    set north_margin [expr {$slice_bus_gap + 2 * $bus_width + $bus_gap + $tap_band}]
    set spine_height [expr {$track_pitch_y * floor(($die_height - $slice_height - $north_margin) / $track_pitch_y)}]
    set spine_rows [expr {int(floor(($spine_height - $slice_spine_gap - $core_bottom) / $row_height))}]
    set rows_top [expr {$core_bottom + $spine_rows * $row_height}]
    set north_margin [expr {$die_height - $spine_height - $slice_height}]
}
set expected_spine_utilization [expr {$grown_area / ($die_width * $spine_rows * $row_height)}]

set outline [open $report_dir/outline.txt w]
foreach channel [list stdout $outline] {
    puts $channel "outline: slice abstract                   [format %8.2f $slice_width] x [format %.2f $slice_height] um"
    puts $channel "outline: width = $west_margin west + $slice_count x [format %.2f $slice_width] + [expr {$slice_count - 1}] x $channel_width channels + $east_margin east = [format %.2f $die_width] um"
    puts $channel "outline: synthesized top cells            [format %10.0f $cell_area] um2"
    puts $channel "outline: scan swap of $flop_count flops           [format %10.0f $scan_growth] um2"
    puts $channel "outline: tree and repair, [format %2.0f [expr {100 * $tree_and_repair_growth}]]%              [format %10.0f [expr {$cell_area * $tree_and_repair_growth}]] um2"
    puts $channel "outline: cells after growth               [format %10.0f $grown_area] um2"
    puts $channel "outline: spine at [format %.0f [expr {100 * $spine_utilization}]]% = $core_bottom + $spine_rows rows of $row_height um + $slice_spine_gap to the slices, to the track grid: [format %.2f $spine_height] um"
    puts $channel "outline: north margin = $slice_bus_gap + 2 x $bus_width buses + $bus_gap + $tap_band tap band, to the track grid: [format %.2f $north_margin] um"
    puts $channel "outline: height = [format %.2f $spine_height] spine + [format %.2f $slice_height] slice + [format %.2f $north_margin] north = [format %.2f $die_height] um"
    puts $channel "outline: derived die [format %.2f [lindex $derived_die 0]] x [format %.2f [lindex $derived_die 1]] um"
    puts $channel "outline: die [format %.2f $die_width] x [format %.2f $die_height] um, [format %.2f [expr {$die_width / $die_height}]]:1, [format %.3f [expr {$die_width * $die_height * 1e-6}]] mm2"
    puts $channel "outline: $spine_rows spine rows, expected spine utilization [format %.1f [expr {100 * $expected_spine_utilization}]]%"
}
close $outline

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_bottom $die_width [expr {$die_height - $north_margin}]]

# Put the tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Remove the rows above the spine, since the slices, channels and margins hold
# no cells
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > [dbu $rows_top]} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "rows: [llength [$block getRows]] in the spine, $removed removed above it"

# Stand the slices in a row on the spine, west to east
set x $west_margin
foreach slice $slices {
    $slice setOrient R0
    $slice setLocation [dbu $x] [dbu $spine_height]
    $slice setPlacementStatus FIRM
    puts "macro: [$slice getName] at ([format %.2f $x], [format %.2f $spine_height]) R0"
    set x [expr {$x + $slice_width + $channel_width}]
}

# Swap the flops for their scan twins before the grid is built
source $flow_dir/scan/swap.tcl

# Hold each slice's lane registers in a band of the spine right below it: the
# flops that load its inputs and those that capture its outputs, when they serve
# that slice alone. The placer keeps other cells out of the band too, so it is
# kept to a few rows.
proc slice_of_net {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -unique $found]
}

foreach slice $slices {
    set lane_flops {}
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[slice_of_net $net] ne [list [$slice getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $slice && [is_flop $inst]} {
                lappend lane_flops $inst
            }
        }
    }
    set lane_flops [lsort -unique $lane_flops]
    set box [$slice getBBox]
    set region [odb::dbRegion_create $block [$slice getName]_lanes]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] [dbu [expr {$rows_top - $lane_band_rows * $row_height}]] [$box xMax] [dbu $rows_top]
    foreach inst $lane_flops {
        $region addInst $inst
    }
    puts "region: [$slice getName]_lanes holds [llength $lane_flops] lane registers in the $lane_band_rows rows below the slice"
}

# Put the clock muxes side by side near the south-west corner, in a row of
# their own clear of the corner pins
set muxes {}
foreach inst [$block getInsts] {
    if {[string match $clock_unit_pattern [$inst getName]] && [string match *mux* [[$inst getMaster] getName]]} {
        lappend muxes $inst
    }
}
set muxes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $muxes]
if {[llength $muxes] != $clock_mux_count} {
    utl::error FLW 41 "expected $clock_mux_count clock muxes under $clock_unit_pattern, found [llength $muxes]"
}
set row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] $clock_mux_row]
set x [expr {$site_width * round($clock_mux_x / $site_width)}]
foreach mux $muxes {
    $mux setOrient [$row getOrient]
    $mux setLocation [dbu $x] [[$row getBBox] yMin]
    $mux setPlacementStatus FIRM
    puts "clock mux: [$mux getName] at ([format %.2f $x], [format %.2f [microns [[$row getBBox] yMin]]])"
    set x [expr {$x + [microns [[$mux getMaster] getWidth]] + 2 * $site_width}]
}

# Sort the signal pins into their groups
proc group_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && $name ni $::pins_taken} {
                lappend pins $name
                lappend ::pins_taken $name
            }
        }
    }
    return [lsort -dictionary $pins]
}
set pins_taken {}
set west_group [group_pins $host_pins]
set east_group [group_pins $east_pins]
set north_group [group_pins $apb_pins]
set corner_group [group_pins $corner_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $pins_taken} {
        utl::error FLW 42 "port [$bterm getName] belongs to no pin group"
    }
}

# Host pins fill the spine's west edge, drive and completion pins its east edge,
# APB pins the north edge over the west margin, test and clock pins the south
# edge at the west end
set spine_span "$pin_edge_margin-[expr {$rows_top - $pin_edge_margin}]"
set_io_pin_constraint -pin_names $west_group -region left:$spine_span
set_io_pin_constraint -pin_names $east_group -region right:$spine_span
set_io_pin_constraint -pin_names $north_group -region top:$pin_edge_margin-[expr {$west_margin - $pin_edge_margin}]
set_io_pin_constraint -pin_names $corner_group -region bottom:$pin_edge_margin-$corner_pin_span
puts "pins: [llength $west_group] west, [llength $east_group] east, [llength $north_group] north, [llength $corner_group] at the south-west corner"
place_pins -hor_layers $side_pin_layers -ver_layers $edge_pin_layers

check_macros
save_stage 1_floorplan
