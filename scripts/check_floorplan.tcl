# Floorplan and scan check

source $::env(CHECK_SETUP)
read_db $::env(CHECK_DB)
puts "check: reading $::env(CHECK_DB)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "check: $name: $detail"
    } else {
        puts "FAIL: $name: $detail"
        incr ::failures
    }
}

proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Utilization: room left for the tree and repair, and no padding
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $target_utilization && $utilization >= $placed_utilization_floor}] \
    [format "%.1f%%, placed cells and macros over the core, within %.0f%% to %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $placed_utilization_floor}] [expr {100 * $target_utilization}]]

# Keep-outs: no cell within a macro's halo
set halos {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend halos [list [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
        [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
}
set intruders 0
foreach cell $cells {
    set box [$cell getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach halo $halos {
        if {[overlaps $cell_box $halo]} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$cell getName] lies within a macro halo"
            }
        }
    }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells within the macro halos of $macro_halo_x x $macro_halo_y um"

# Macros: two facing pairs in one column, data below parity
proc pin_edge {macro} {
    set box [$macro getBBox]
    set sum 0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin_box [$iterm getBBox]
            incr sum [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            incr count
        }
    }
    return [expr {$sum / $count > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}]
}
proc pair {master} {
    set banks {}
    foreach macro $::macros {
        if {[[$macro getMaster] getName] eq $master} {
            lappend banks [list [[$macro getBBox] yMin] $macro]
        }
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $banks] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}
foreach {name master channel} [list data $sram_data $data_channel parity $sram_parity $parity_channel] {
    set banks [pair $master]
    if {[llength $banks] != 2} {
        verdict "$name pair" 0 "[llength $banks] banks of $master"
        continue
    }
    lassign $banks lower upper
    set gap [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / double($dbu)}]
    set edges "[pin_edge $lower] [pin_edge $upper]"
    verdict "$name pair" [expr {$edges eq "north south" && abs($gap - $channel) < 1.0 &&
        [[$lower getBBox] xMin] == [[$upper getBBox] xMin]}] \
        "[$lower getName] [$lower getOrient] under [$upper getName] [$upper getOrient], pin edges $edges, channel [format %.1f $gap] um"
    set ${name}_pair $banks
}
if {[info exists data_pair] && [info exists parity_pair]} {
    verdict "macro column" [expr {[[[lindex $data_pair 1] getBBox] yMax] < [[[lindex $parity_pair 0] getBBox] yMin]}] \
        "data pair below the parity pair"
}

# Capture flops: every SRAM output sampled in its pair's channel
set outside 0
set captured 0
foreach {name} {data parity} {
    if {![info exists ${name}_pair]} {
        continue
    }
    lassign [set ${name}_pair] lower upper
    set channel [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] [[$lower getBBox] xMax] [[$upper getBBox] yMin]]
    foreach macro [list $lower $upper] {
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] in [dict values $scan_twins]} {
                    set box [[$load getInst] getBBox]
                    incr captured
                    if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $channel]} {
                        incr outside
                    }
                }
            }
        }
    }
}
verdict "capture flops" [expr {$captured > 0 && $outside == 0}] "$captured flops on SRAM outputs, $outside outside their channel"

# Pins: signals on the south edge in function order, the clock in the middle
set south_misses {}
set layer_misses {}
set pin_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend south_misses $name
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    lappend layer_misses "$name on $layer"
                }
            } else {
                if {[$box yMin] != [$die yMin]} {
                    lappend south_misses $name
                }
                if {[[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $max_signal_layer] getRoutingLevel]} {
                    lappend layer_misses "$name on $layer"
                }
                dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
verdict "pin side" [expr {[llength $south_misses] == 0}] "[dict size $pin_x] signal pins, [llength $south_misses] off the south edge [lrange $south_misses 0 4]"
verdict "pin layers" [expr {[llength $layer_misses] == 0}] "signals up to $max_signal_layer, supplies on TopMetal1 [lrange $layer_misses 0 4]"

set order_misses {}
set groups [concat [lmap pattern $pin_groups_west {list $pattern}] [list $pin_clock_group] [lmap pattern $pin_groups_east {list $pattern}]]
set previous_max -1
set previous_name start
foreach group $groups {
    set xs {}
    dict for {name x} $pin_x {
        foreach pattern $group {
            if {[string match $pattern $name]} {
                lappend xs $x
                break
            }
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set xs [lsort -integer $xs]
    if {[lindex $xs 0] <= $previous_max} {
        lappend order_misses "$group overlaps $previous_name"
    }
    set previous_max [lindex $xs end]
    set previous_name $group
}
verdict "pin order" [expr {[llength $order_misses] == 0}] "west to east: [join $groups {, }] [join $order_misses {; }]"
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_x [expr {[dict exists $pin_x clk] ? [dict get $pin_x clk] : -1}]
verdict "clock pin" [expr {$clock_x >= 0 && abs($clock_x - $middle) <= round($track_pitch_x * $dbu)}] \
    "clk at [microns $clock_x] um, edge middle at [microns $middle] um"

# Chains: follow each from scan_in through SCD and Q, across buffers, to scan_out
proc is_flop {inst} {
    return [expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}]
}
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}
proc next_hops {net} {
    set hops {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend hops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend hops [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $hops
}

set chain_misses {}
set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend chain_misses "scan_in\[$chain\] is missing or open"
        continue
    }
    set hops [next_hops [$in_port getNet]]
    set length 0
    set last ""
    while 1 {
        if {[llength $hops] != 1} {
            lappend chain_misses "chain $chain forks or breaks after $length flops"
            break
        }
        lassign [lindex $hops 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend chain_misses "chain $chain ends on $target"
            }
            break
        }
        if {[dict exists $chained [$target getName]]} {
            lappend chain_misses "chain $chain loops at [$target getName]"
            break
        }
        dict set chained [$target getName] $chain
        incr length
        set last $target
        set q [$target findITerm Q]
        if {[$q getNet] eq "NULL"} {
            lappend chain_misses "chain $chain stops at [$target getName]"
            break
        }
        set hops [next_hops [$q getNet]]
    }
    lappend lengths $length
    if {$length > $scan_max_length} {
        lappend chain_misses "chain $chain holds $length flops"
    }
    if {$last ne "" && [string match $synchronizer_pattern [$last getName]]} {
        lappend chain_misses "chain $chain ends on synchronizer stage [$last getName]"
    }
}
set flop_count 0
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        incr flop_count
    }
}
if {[dict size $chained] != $flop_count} {
    lappend chain_misses "[expr {$flop_count - [dict size $chained]}] of $flop_count scan flops on no chain"
}
verdict "scan chains" [expr {[llength $chain_misses] == 0 && [llength $lengths] == $scan_chains}] \
    "[llength $lengths] chains of [join $lengths { }] flops, at most $scan_max_length [join $chain_misses {; }]"

# Routing layers: the flow's setting and the wiring in the database
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set high_layer [lindex [split $signal_layers -] end]
set layer_misses {}
if {[[$tech findLayer $high_layer] getRoutingLevel] > $top_level || $max_signal_layer ne "Metal5"} {
    lappend layer_misses "signal layers $signal_layers"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend layer_misses "[$net getName] on TopMetal2"
                    break
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        foreach shape [[$net getWire] getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend layer_misses "[$net getName] above $max_signal_layer"
                break
            }
        }
    }
}
verdict "routing layers" [expr {[llength $layer_misses] == 0}] \
    "signals on $signal_layers, supplies below TopMetal2 [lrange $layer_misses 0 4]"

if {$failures > 0} {
    puts "FAIL: $failures checks of the floorplan and scan targets failed"
    exit 1
}
puts "PASS: floorplan and scan targets"
