# Hold buffers, utilization, channels and chains

source [file dirname [info script]]/load_level.tcl
set level $::env(OWN_LEVEL)
set results_file $::env(OWN_RESULTS)

# The specification's limits
set max_hold_share 0.10
set max_utilization 0.53
set max_channel 25.0
set max_chain 450

load_level $::env(OWN_DEF) $::env(OWN_SLICE_LEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc area {master} {
    return [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}

# Count hold cells: the repair's hold buffers by name, and every delay cell,
# since delay cells serve only hold
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {[$master isFiller] || [string match sg13g2_decap* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set hold_area [expr {$hold_area + [area $master]}]
        incr hold_count
    }
}
if {$cell_area == 0} {
    puts "FAIL: $level holds no standard cells"
    exit 1
}
set hold_share [expr {$hold_area / $cell_area}]
puts [format "area: %s hold cells %d, %.0f um2 of %.0f um2 cell area, %.2f%%" $level $hold_count $hold_area $cell_area [expr {100 * $hold_share}]]
if {$hold_share >= $max_hold_share} {
    lappend failures [format "%s hold cells %.2f%% of cell area" $level [expr {100 * $hold_share}]]
}

# Scan flops and scan outputs that a net reaches through buffers and inverters
proc scan_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend sinks port
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend pending [$term getNet]
                    }
                }
            } elseif {[string match sg13g2_sdfrbp* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

# Follow a scan chain from its input port to a scan output
proc chain_length {port} {
    set net [[$::block findBTerm $port] getNet]
    set flops 0
    while {1} {
        if {$net eq "NULL"} {
            error "the chain from $port stops on an unconnected pin after $flops flops"
        }
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            error "the chain from $port reaches [llength $sinks] scan inputs at net [$net getName] after $flops flops"
        }
        if {$sinks eq "port"} {
            return $flops
        }
        incr flops
        if {$flops > 100000} {
            error "the chain from $port does not end"
        }
        set net [[$sinks findITerm Q] getNet]
    }
}

set lengths {}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $scan_inputs] == 0} {
    puts "FAIL: $level has no scan inputs"
    exit 1
}
foreach port $scan_inputs {
    if {$level eq "top" && [string match scan_in_slice* $port]} {
        continue
    }
    if {[catch {chain_length $port} length]} {
        puts "FAIL: $length"
        exit 1
    }
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
puts "area: $level [llength $lengths] chains, longest $longest flops, shortest [tcl::mathfunc::min {*}$lengths]"
if {$longest > $max_chain} {
    lappend failures "$level chain of $longest flops"
}

# Utilization of the slice as the specification counts it: cells and macros
# over the core
if {$level eq "slice"} {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    puts [format "area: slice utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area]
    if {$utilization > $max_utilization} {
        lappend failures [format "slice utilization %.1f%%" [expr {100 * $utilization}]]
    }
}

# Channels between the slices, west to east
if {$level eq "top"} {
    set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]] ? $inst : [continue]}}]]
    if {[llength $slices] != 4} {
        puts "FAIL: the top holds [llength $slices] slices, not 4"
        exit 1
    }
    set widest 0.0
    for {set index 1} {$index < [llength $slices]} {incr index} {
        set west [lindex $slices [expr {$index - 1}]]
        set east [lindex $slices $index]
        set width [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
        puts [format "area: channel %s to %s %.2f um" [$west getName] [$east getName] $width]
        set widest [expr {max($widest, $width)}]
        if {$width > $max_channel} {
            lappend failures [format "channel %s to %s %.2f um" [$west getName] [$east getName] $width]
        }
        if {$width < 0} {
            lappend failures "[$west getName] and [$east getName] overlap"
        }
    }
}

# Join the slice's figures to the top's, or hand them on
if {$level eq "slice"} {
    set results [open $results_file w]
    puts $results [list $hold_area $cell_area $failures]
    close $results
    set summary [format "hold cells %.2f%%, utilization %.1f%%, longest chain %d" [expr {100 * $hold_share}] [expr {100 * $utilization}] $longest]
} else {
    require_file $results_file "slice results of this check"
    set results [open $results_file]
    lassign [read $results] slice_hold slice_cells slice_failures
    close $results
    set failures [concat $slice_failures $failures]
    set block_share [expr {($hold_area + 4 * $slice_hold) / ($cell_area + 4 * $slice_cells)}]
    puts [format "area: block hold cells %.2f%% of cell area, the top and four slices" [expr {100 * $block_share}]]
    if {$block_share >= $max_hold_share} {
        lappend failures [format "block hold cells %.2f%%" [expr {100 * $block_share}]]
    }
    set summary [format "hold cells %.2f%% at the top, %.2f%% in the block, widest channel %.2f um, longest top chain %d" \
        [expr {100 * $hold_share}] [expr {100 * $block_share}] $widest $longest]
}
# The slice's misses are reported with the top's, so that both levels are
# checked in one run
if {$level eq "slice"} {
    if {[llength $failures] > 0} {
        puts "area: slice misses: [join $failures {, }]"
    } else {
        puts "area: slice within its limits, $summary"
    }
    exit 0
}
if {[llength $failures] > 0} {
    puts "FAIL: [join $failures {, }]"
    exit 1
}
puts "PASS: $summary"
