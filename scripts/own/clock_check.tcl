# Insertion, skew and shift stagger across the hierarchy

source [file dirname [info script]]/load_level.tcl
source $flow_dir/lib/clocks.tcl
set report_dir $::env(OWN_REPORTS)
file mkdir $report_dir

# The specification's limits
set max_insertion 5.1
set max_group_skew 0.7
set max_shift_skew 0.5
set max_mean_spread 0.3
set min_gap 3.0
set shift_edges {shift_clk_top 0.0 shift_clk_s0 4.0 shift_clk_s1 8.0 shift_clk_s2 12.0 shift_clk_s3 16.0}
set shift_period 20.0

if {!$::env(OWN_CLOCK_TREE)} {
    puts "FAIL: the $::env(OWN_STAGE) stage has no clock tree, so insertion, skew and stagger cannot be measured"
    exit 1
}
check_block_inputs
read_block_netlists
set failures {}
set report [open $report_dir/clock_check.txt w]
puts $report "mode corner group sinks earliest mean latest skew skew_with_derates"

# Fail on a group clock that reaches its registers without a tree
proc check_tree_built {clock} {
    lassign [clock_sinks $clock] flops macros
    set unbuffered 0
    foreach pin [concat $flops $macros] {
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 64} {
            incr unbuffered
        }
    }
    if {$unbuffered > 0} {
        puts "FAIL: $unbuffered sinks of $clock hang on nets of more than 64 pins, so it has no clock tree"
        exit 1
    }
}

# Split a clock's sinks into the top group and each slice's
proc group_of {pin} {
    set name [get_full_name $pin]
    foreach slice $::slices {
        if {[string match $slice/* $name]} {
            return $slice
        }
    }
    return top
}

# Summarize each group of a clock at one corner and write its line
proc group_summaries {mode clock corner pins} {
    set groups [dict create]
    foreach pin $pins {
        dict lappend groups [group_of $pin] $pin
    }
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set summaries [dict create]
    dict for {group members} $groups {
        set arrivals [dict create]
        dict for {pin times} [clock_pin_arrivals $clock $corner $members] {
            dict set arrivals $pin [lmap time $times {expr {$time - $rise}}]
        }
        set summary [arrival_summary $arrivals]
        dict set summaries $group $summary
        dict with summary {
            puts $::report [format "%s %s %s/%s %d %.3f %.3f %.3f %.3f %.3f" $mode $corner $clock $group \
                [llength $members] $earliest $mean $latest $spread $skew]
        }
    }
    return $summaries
}

# Return {pin {early late}} of the falling clock edge at each latch gate that
# it opens, counted from that edge
proc latch_gate_arrivals {clock corner pins} {
    set fall [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]
    set head "($clock v) r "
    set found {}
    foreach pin $pins {
        sta::with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            utl::error FLW 75 "no opening arrival of $clock at [get_full_name $pin] at the $corner corner"
        }
        dict set found [get_full_name $pin] [list [expr {$early - $fall}] [expr {$late - $fall}]]
    }
    return $found
}

# Functional mode: insertion to the far slice's SRAMs, group skew and means
link_block
load_mode func
foreach clock {core_clk apb_clk} {
    check_tree_built $clock
}
foreach corner $corner_names {
    lassign [clock_sinks core_clk] flops macros
    set summaries [group_summaries func core_clk $corner [concat $flops $macros]]
    set flop_summaries [group_summaries func core_clk $corner $flops]
    set macro_summaries [group_summaries func core_clk $corner $macros]
    set far [dict get $macro_summaries [lindex $slices end]]
    puts [format "clock: func %s insertion to %s SRAMs %.3f ns (latest)" $corner [lindex $slices end] [dict get $far latest]]
    if {$corner eq "slow" && [dict get $far latest] > $max_insertion} {
        lappend failures [format "insertion %.3f ns at the slow corner" [dict get $far latest]]
    }
    # Hold each group's skew over flops and SRAMs, and match the means of
    # its flops, since the SRAM clocks are tapped early on purpose. Skew is
    # the spread of the arrivals at the corner. The 5% derate on both sides
    # would add about 0.37 ns at 3.7 ns of insertion, which timing counts
    # already, so that figure is printed beside it and judged only in the
    # stagger gaps.

    # Count the write queues' slot latches in their group's skew, from the
    # falling edge that opens them
    set latch_arrivals [latch_gate_arrivals core_clk $corner [all_registers -clock [get_clocks core_clk] -level_sensitive -clock_pins]]
    set means {}
    dict for {group summary} $summaries {
        set mean [dict get $flop_summaries $group mean]
        set latches [dict filter $latch_arrivals script {pin times} {expr {[group_of [get_pins $pin]] eq $group}}]
        if {[dict size $latches] > 0} {
            set members {}
            foreach pin [concat $flops $macros] {
                if {[group_of $pin] eq $group} {
                    lappend members $pin
                }
            }
            set rise [sta::time_sta_ui [lindex [[get_clocks core_clk] waveform] 0]]
            set edge_arrivals [dict create]
            dict for {pin times} [clock_pin_arrivals core_clk $corner $members] {
                dict set edge_arrivals $pin [lmap time $times {expr {$time - $rise}}]
            }
            set summary [arrival_summary [dict merge $edge_arrivals $latches]]
            puts [format "clock: func %s core_clk %-8s %d latch gates, opening %.3f to %.3f ns after the falling edge" $corner $group \
                [dict size $latches] [dict get [arrival_summary $latches] earliest] [dict get [arrival_summary $latches] latest]]
        }
        puts [format "clock: func %s core_clk %-8s flop mean %.3f skew %.3f ns (%.3f with derates)" $corner $group $mean \
            [dict get $summary spread] [dict get $summary skew]]
        if {[dict get $summary spread] > $max_group_skew} {
            lappend failures [format "func %s %s skew %.3f" $corner $group [dict get $summary spread]]
        }
        lappend means $mean
    }
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    puts [format "clock: func %s group means within %.3f ns" $corner $spread]
    if {$spread > $max_mean_spread} {
        lappend failures [format "func %s group means %.3f apart" $corner $spread]
    }
    lassign [clock_sinks apb_clk] apb_flops apb_macros
    set apb [dict get [group_summaries func apb_clk $corner $apb_flops] top]
    puts [format "clock: func %s apb_clk skew %.3f ns (%.3f with derates)" $corner [dict get $apb spread] [dict get $apb skew]]
    if {[dict get $apb spread] > $max_group_skew} {
        lappend failures [format "func %s apb_clk skew %.3f" $corner [dict get $apb spread]]
    }
}

# Shift mode: skew among each group's scan flops, means and the stagger gaps
link_block
load_mode shift
foreach {clock edge} $shift_edges {
    check_tree_built $clock
}
foreach corner $corner_names {
    set groups {}
    foreach {clock edge} $shift_edges {
        lassign [clock_sinks $clock] flops macros
        set summaries [group_summaries shift $clock $corner $flops]
        if {[dict size $summaries] != 1} {
            lappend failures "shift $clock reaches [dict size $summaries] groups"
            continue
        }
        set summary [lindex [dict values $summaries] 0]
        lappend groups [list $clock $edge $summary]
        puts [format "clock: shift %s %-13s mean %.3f skew %.3f ns (%.3f with derates) over %d scan flops" $corner $clock \
            [dict get $summary mean] [dict get $summary spread] [dict get $summary skew] [llength $flops]]
        if {[dict get $summary spread] > $max_shift_skew} {
            lappend failures [format "shift %s %s skew %.3f" $corner $clock [dict get $summary spread]]
        }
    }
    set means [lmap group $groups {dict get [lindex $group 2] mean}]
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    puts [format "clock: shift %s group means within %.3f ns" $corner $spread]
    if {$spread > $max_mean_spread} {
        lappend failures [format "shift %s group means %.3f apart" $corner $spread]
    }

    # Gap from each group's latest arrival to the next group's earliest,
    # and from slice 3 to the top's edge of the next cycle
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] clock edge summary
        set next_index [expr {($index + 1) % [llength $groups]}]
        lassign [lindex $groups $next_index] next_clock next_edge next_summary
        if {$next_index == 0} {
            set next_edge [expr {$next_edge + $shift_period}]
        }
        set gap [expr {($next_edge + [dict get $next_summary earliest]) - ($edge + [dict get $summary latest])}]
        puts [format "clock: shift %s gap %s to %s %.3f ns" $corner $clock $next_clock $gap]
        puts $report [format "shift %s gap %s %s %.3f" $corner $clock $next_clock $gap]
        if {$gap < $min_gap} {
            lappend failures [format "shift %s gap %s to %s %.3f" $corner $clock $next_clock $gap]
        }
    }
}
close $report

if {[llength $failures] > 0} {
    puts "FAIL: [join [lrange $failures 0 5] {, }][expr {[llength $failures] > 6 ? " and [expr {[llength $failures] - 6}] more" : ""}]"
    exit 1
}
puts "PASS: insertion, group skew, group means and stagger gaps within the limits at both corners"
