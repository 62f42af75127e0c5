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
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_tie_fanout [join $tie_low_cell /]
repair_tie_fanout [join $tie_high_cell /]

# Place again with the chains, timing-driven, the slices and muxes fixed
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Repair slew, load and fanout, scan_en's tree among them, then setup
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
