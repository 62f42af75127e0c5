# Top-level global route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/groups.tcl

# Read the constraints against the built tree
set ::clock_tree_built 1
load_top_stage 3_cts
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]

# Put a diode beside each slice input, and beside each gate that a slice
# output drives. The kit's antenna deck counts a gate as safe once any higher
# metal joins its driver, so it passes long top wires into a slice, and the
# sign-off command does not look inside the slice's abstract.
proc add_diode {net name x y region} {
    set diode [odb::dbInst_create $::block $::diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    if {$region ne "NULL"} {
        $region addInst $diode
    }
}

set row_top 0
foreach row [$block getRows] {
    set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slice_inputs 0
set driven_gates 0
foreach slice [slice_insts] {
    set region [$block findRegion [$slice getName]_lanes]
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net antenna_[$slice getName]_$slice_inputs $x [expr {$row_top - $row_height}] $region
            incr slice_inputs
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $slice || ![$load isInputSignal]} {
                continue
            }
            lassign [$inst getLocation] x y
            set load_region [$inst getRegion]
            add_diode $net antenna_gate_$driven_gates $x $y $load_region
            incr driven_gates
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna: diodes beside $slice_inputs slice inputs and $driven_gates gates that slices drive"

# Leave the lower layers room for pin access
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route; an overflow stops the stage
set guides $report_dir/4_1_grt.guide
global_route -congestion_iterations 100 -congestion_report_file $report_dir/4_1_congestion.rpt \
    -guide_file $guides -verbose

# Count the nets that cross the middle of the slices' height in the west
# margin, layer by layer, against the tracks that global routing leaves there
set tech [[ord::get_db] getTech]
set slice_box [[lindex [slice_insts] 0] getBBox]
set cut [microns [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}]]
set channel [open $guides]
set crossing [dict create]
set net ""
while {[gets $channel line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $words ni {( )}} {
        set net [lindex $words 0]
        continue
    }
    if {[llength $words] != 5} {
        continue
    }
    lassign $words x0 y0 x1 y1 layer
    if {[microns $x1] <= $west_margin && [microns $y0] <= $cut && [microns $y1] >= $cut} {
        dict set crossing $layer $net 1
    }
}
close $channel
set report [open $report_dir/4_1_west_margin.txt w]
set used 0
set available 0
foreach layer $west_margin_layers {
    set pitch [microns [[$tech findLayer $layer] getPitch]]
    set tracks [expr {int($west_margin / $pitch * (1.0 - [dict get $route_adjustments $layer]))}]
    set nets [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
    incr used $nets
    incr available $tracks
    set line [format "west margin: %-9s %3d nets across y = %.0f um, %3d tracks after adjustment" $layer $nets $cut $tracks]
    puts $line
    puts $report $line
}

# Name the APB nets among them: those of the APB ports and their port buffers
set apb_nets {}
foreach bterm [$block getBTerms] {
    if {![string match apb_* [$bterm getName]] && [$bterm getName] ne "irq"} {
        continue
    }
    set net [$bterm getNet]
    dict set apb_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                dict set apb_nets [[$other getNet] getName] 1
            }
        }
    }
}
set apb 0
foreach layer $west_margin_layers {
    if {![dict exists $crossing $layer]} {
        continue
    }
    foreach name [dict keys [dict get $crossing $layer]] {
        if {[dict exists $apb_nets $name]} {
            incr apb
        }
    }
}
set line "west margin: $used nets ($apb of them APB port nets) in $available tracks"
puts $line
puts $report $line
close $report
if {$used > $available} {
    utl::error FLW 90 "the west margin carries $used nets in $available tracks"
}

# Even out the top group's trees and balance the branches again on the
# routed wires, then keep the new buffers from later repairs
estimate_parasitics -global_routing
global_route -start_incremental
even_clock_trees $clock_max_skew
set pad_cells {}
balance_branches global_routing
detailed_placement
foreach name $pad_cells {
    set_dont_touch [get_cells $name]
}
foreach slice [slice_insts] {
    rule_trunk $slice
}
global_route -end_incremental -congestion_report_file $report_dir/4_1_congestion.rpt
puts "clock: [llength $pad_cells] buffers added to balance the branches on the routed wires"

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# Repair timing on the routed wires, at both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/4_1_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

check_antennas -report_file $report_dir/4_1_antenna.txt
report_utilization
check_constrained
set misses [report_groups $report_dir/4_1_groups.txt]
report_stage 4_1_grt
save_stage 4_1_grt
if {[llength $misses] > 0} {
    utl::error FLW 91 "clock groups miss their limits: [join $misses {, }]"
}
