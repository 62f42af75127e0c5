# Top scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# Gather the scan flops where the first placement put them
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flop_count [llength $flops]
if {$flop_count > $scan_chains * $scan_max_length} {
    utl::error FLW 60 "$flop_count scan flops do not fit $scan_chains chains of $scan_max_length"
}
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
puts "scan: $flop_count flops in $scan_chains chains of at most $chain_length"

# Order flops in columns across the spine, turning at the ends of each column
proc serpentine {flops eastward} {
    set column [expr {round(15.0 * $::dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set index [expr {$eastward ? $x / $column : -($x / $column)}]
        set along [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $index $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A synchronizer stage, or a flop that loads a constant, must not end a chain,
# because the scan output would then follow a crossing or a tie. Nor may an
# APB flop: outside scan test the scan outputs are timed against the core
# clock, so an APB flop there reads as a crossing into the core domain.
set apb_clock_net [[[$block findInst [dict get $group_muxes apb]] findITerm X] getNet]
proc ends_badly {inst} {
    if {[string match $::synchronizer_pattern [$inst getName]]} {
        return 1
    }
    if {[[$inst findITerm CLK] getNet] eq $::apb_clock_net} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc port_net {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$port getName]_net"]
        $port connect $net
    }
    return $net
}

# Remove the tie that held a scan output low, once it drives nothing
proc sweep_dead_net {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        foreach inst $drivers {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# Cut the spine into strips of equal count from west to east. The scan pins are
# all at the south-west corner, so each chain enters its strip at the west end,
# runs east through the south half and back west through the north half, and
# leaves from the west end again.
set flops [lsort -integer -index 1 $flops]
set chain_report [open $report_dir/scan_chains.txt w]
puts $chain_report "chain flops first last wire_um"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set middle [lindex [lsort -integer [lmap flop $strip {lindex $flop 2}]] [expr {[llength $strip] / 2}]]
    set south {}
    set north {}
    foreach flop $strip {
        if {[lindex $flop 2] < $middle} {
            lappend south $flop
        } else {
            lappend north $flop
        }
    }
    set order [concat [serpentine $south 1] [serpentine $north 0]]

    # End the chain on the last flop that may end it
    if {[ends_badly [lindex $order end 0]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![ends_badly [lindex $order $index 0]]} {
                set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
                break
            }
        }
    }

    # Stitch from scan_in through SCD and Q to scan_out
    set in_port [$block findBTerm "$scan_in_pattern\[$chain\]"]
    set out_port [$block findBTerm "$scan_out_pattern\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 61 "the netlist has no $scan_in_pattern or $scan_out_pattern bit $chain"
    }
    set previous [port_net $in_port]
    set wire 0
    set last_x {}
    foreach flop $order {
        lassign $flop inst x y
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$q getNet]
        if {$last_x ne ""} {
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
    }
    set tied_net [$out_port getNet]
    if {$tied_net ne "NULL"} {
        $out_port disconnect
        sweep_dead_net $tied_net
    }
    $out_port connect $previous

    set first [[lindex $order 0 0] getName]
    set last [[lindex $order end 0] getName]
    puts $chain_report "$chain [llength $order] $first $last [expr {$wire / $dbu}]"
    puts "chain $chain: [llength $order] flops, [expr {$wire / $dbu}] um between flops"
}
close $chain_report
