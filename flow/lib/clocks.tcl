# Clock arrivals

# Sort the rising-edge sinks of a clock into flops and macro clock pins.
# Clock gates drive clock nets of their own and are left out, since the tree
# balances the flops behind them, not the gates.
proc clock_sinks {clock} {
    set flops {}
    set macros {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            lappend macros $pin
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend flops $pin
        }
    }
    return [list $flops $macros]
}

# Return {pin {early late}} of a rising clock edge at each pin, at one corner
proc clock_pin_arrivals {clock corner pins} {
    set head "($clock ^) r "
    set found {}
    foreach pin $pins {
        sta::with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            utl::error FLW 40 "no arrival of $clock at [get_full_name $pin] at the $corner corner"
        }
        dict set found [get_full_name $pin] [list $early $late]
    }
    return $found
}

# Earliest early, mean of the midpoints, latest late, and the spread of the
# midpoints, over {pin {early late}}
proc arrival_summary {arrivals} {
    set earliest Inf
    set latest -Inf
    set low Inf
    set high -Inf
    set sum 0.0
    dict for {pin times} $arrivals {
        lassign $times early late
        set middle [expr {($early + $late) / 2}]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
        set sum [expr {$sum + $middle}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    return [list earliest $earliest mean $mean latest $latest spread [expr {$high - $low}] \
        skew [expr {$latest - $earliest}]]
}

# Report insertion and skew at every corner and hold them to the limits, if
# any are given. Skew counts from the earliest early arrival to the latest
# late one, derates included, because the shift stagger is measured that way
# at the top. The macro lead is the flops' mean less the macros' mean.
proc report_clock_arrivals {clock file {limits {}}} {
    lassign [clock_sinks $clock] flops macros
    set failures {}
    set report [open $file w]
    puts $report "clock corner sinks count earliest mean latest skew lead"
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set flop_summary [arrival_summary [clock_pin_arrivals $clock $corner $flops]]
        set all_summary $flop_summary
        set lead 0.0
        dict with flop_summary {
            puts $report [format "%s %s flops %d %.3f %.3f %.3f %.3f -" $clock $corner [llength $flops] \
                $earliest $mean $latest $skew]
        }
        if {[llength $macros] > 0} {
            set all_arrivals [clock_pin_arrivals $clock $corner [concat $flops $macros]]
            set macro_summary [arrival_summary [clock_pin_arrivals $clock $corner $macros]]
            set all_summary [arrival_summary $all_arrivals]
            set lead [expr {[dict get $flop_summary mean] - [dict get $macro_summary mean]}]
            dict with macro_summary {
                puts $report [format "%s %s macros %d %.3f %.3f %.3f %.3f %.3f" $clock $corner [llength $macros] \
                    $earliest $mean $latest $skew $lead]
            }
        }
        puts [format "clock %s %s: flops %d, insertion %.3f min %.3f mean %.3f max, skew %.3f (flops) %.3f (with macros), macro lead %.3f ns" \
            $clock $corner [llength $flops] [dict get $flop_summary earliest] [dict get $flop_summary mean] \
            [dict get $flop_summary latest] [dict get $flop_summary skew] [dict get $all_summary skew] $lead]
        if {[dict size $limits] == 0} {
            continue
        }
        if {[dict get $flop_summary skew] > [dict get $limits flop_skew]} {
            lappend failures "$corner flop skew [format %.3f [dict get $flop_summary skew]]"
        }
        if {[dict get $all_summary skew] > [dict get $limits skew]} {
            lappend failures "$corner skew with macros [format %.3f [dict get $all_summary skew]]"
        }
        if {$lead > [dict get $limits macro_lead]} {
            lappend failures "$corner macro lead [format %.3f $lead]"
        }
    }
    close $report
    if {[dict size $limits] == 0} {
        return
    }
    if {[llength $failures] > 0} {
        utl::error FLW 41 "$clock misses its limits: [join $failures {, }]"
    }
    puts "clock $clock: skew and macro lead within [dict get $limits flop_skew], [dict get $limits skew] and [dict get $limits macro_lead] ns"
}

# Walk a tree of buffers, inverters and delay cells from a port and fail on
# a net over the fanout limit
proc check_buffer_tree {port max_fanout} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set sinks 0
    set buffers 0
    set depth 0
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^sg13g2_(buf|inv|dly)} [$master getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    incr sinks
                }
            }
            if {$loads > $max_fanout} {
                utl::error FLW 42 "[$net getName] of the $port tree drives $loads pins, over $max_fanout"
            }
        }
        set nets $next
        incr depth
    }
    puts "tree $port: $sinks pins through $buffers repeaters, $depth levels, fanout at most $max_fanout"
}
