# Scan chains by location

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
    utl::error FLW 30 "$flop_count scan flops do not fit $scan_chains chains of $scan_max_length"
}
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
puts "scan: $flop_count flops in $scan_chains chains of at most $chain_length"

# Order a set of flops band by band, turning at the end of each band
proc serpentine {flops north} {
    set band [expr {round(15.0 * $::dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$north ? $y / $band : -($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A synchronizer stage, or a flop that loads a constant, must not end a
# chain, because the scan output would then follow a crossing
proc ends_badly {inst} {
    if {[string match $::synchronizer_pattern [$inst getName]]} {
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

# Remove what drove a tied-off output and now drives nothing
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

# Cut the flops into strips of equal count from west to east. Each chain runs
# north through the west half of its strip and back south through the east
# half, so both of its ends lie near the scan pins on the south edge.
set flops [lsort -integer -index 1 $flops]
set chain_report [open $report_dir/scan_chains.txt w]
puts $chain_report "chain flops first last wire_um"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] [serpentine [lrange $strip $half end] 0]]

    # Move a flop that may end the chain to its end
    if {[ends_badly [lindex $order end 0]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![ends_badly [lindex $order $index 0]]} {
                set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
                break
            }
        }
    }

    # Stitch from scan_in through SCD and Q to scan_out
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 31 "the netlist has no scan_in or scan_out bit $chain"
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
