# Flow checks

# Read the constraints and fail on any that names nothing, since the timer
# only warns and would then leave those paths with the wrong budget.
proc read_constraints {sdc_file} {
    utl::teeStringBegin
    read_sdc $sdc_file
    set log [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^.*WARNING STA-.*(?:not found|nothing|left out).*$} $log]
    if {[llength $misses] > 0} {
        utl::error FLW 1 "[llength $misses] names in $sdc_file match nothing, or nothing of their kind"
    }
    puts "constraints: read $sdc_file, every name matched"
}

# Every endpoint must have a clock and a required time. Ports without a
# delay are left to the constraints, which bound static inputs by
# set_max_delay, and a pin may carry core and shift clocks.
proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
        utl::error FLW 2 "the constraints leave endpoints or clocks open, or the netlist has a loop"
    }
    puts "constraints: every endpoint is constrained"
}

# Macros must be fixed, inside the core, on the manufacturing grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            utl::error FLW 3 "macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 4 "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            utl::error FLW 5 "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                utl::error FLW 6 "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros: [expr {[llength $boxes] / 2}] fixed, inside the core, on grid, apart"
}

# Every supply pin must sit on its net, and each net must form one grid
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                incr open
                if {$open <= 10} {
                    puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 7 "$open supply pins are not connected"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin is connected, grids of $nets are whole"
}

# Count the markers that a rule check stored under a name. A missing
# category means the check did not run, which must not read as clean.
proc marker_count {name} {
    foreach category [[ord::get_db_block] getMarkerCategories] {
        if {[$category getName] eq $name} {
            return [$category getMarkerCount]
        }
    }
    utl::error FLW 8 "no markers named $name: the rule check did not run"
}

# Count the gcell edges that a congestion report lists over their capacity
proc congestion_edges {file} {
    if {![file exists $file]} {
        utl::error FLW 9 "no congestion report $file: the global route did not run"
    }
    set report [open $file]
    set edges [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $edges
}
