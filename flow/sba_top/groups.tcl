# Clock groups of the top

# Read the slice's clock insertion, {earliest latest}, from its timing view at
# one corner, at the given slew on its clock pin. The view gives it as the
# clk pin's min_clock_tree_path and max_clock_tree_path, as a single value or
# a table over the input slew.
proc slice_clock_insertion {corner slew} {
    set file $::slice_libs($corner)
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text found]} {
        utl::error FLW 70 "$file has no clk pin"
    }
    set start [lindex $found 1]
    set depth 1
    set end $start
    while {$depth > 0} {
        incr end
        if {$end >= [string length $text]} {
            utl::error FLW 71 "$file: the clk pin has no end"
        }
        switch -- [string index $text $end] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
        }
    }
    set pin [string range $text $start $end]
    set insertion {}
    foreach kind {min max} {
        set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\s*\\(\\s*(\\w+)\\s*\\)\\s*\\x7b\\s*values\\s*\\((\[^)\]*)\\)"
        if {![regexp $pattern $pin -> template values]} {
            utl::error FLW 72 "$file gives no ${kind}_clock_tree_path on clk, so the slice's insertion is unknown"
        }
        set values [lmap value [split [string map {\" "" \\ "" \n ""} $values] ,] {string trim $value}]
        if {[llength $values] == 1} {
            lappend insertion [lindex $values 0]
            continue
        }
        if {![regexp "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\x7b\[^\\x7d\]*index_1\\s*\\(\\s*\"(\[^\"\]*)\"" $text -> index]} {
            utl::error FLW 73 "$file: template $template has no index"
        }
        set index [lmap value [split $index ,] {string trim $value}]
        lappend insertion [interpolate $index $values $slew]
    }
    return $insertion
}

proc interpolate {index values at} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$at <= [lindex $index [expr {$i + 1}]]} {
            break
        }
    }
    set i [expr {min($i, $last - 1)}]
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# Return {early late} of a clock's rising edge at a pin, at one corner
proc clock_arrival {clock corner pin} {
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        utl::error FLW 74 "no rising $clock at [get_full_name $pin] at the $corner corner"
    }
    return [list $early $late]
}

# Return earliest early, mean of the midpoints, latest late, and the lowest
# and highest midpoint over {early late} pairs
proc spread {pairs} {
    set earliest Inf
    set latest -Inf
    set low Inf
    set high -Inf
    set sum 0.0
    foreach pair $pairs {
        lassign $pair early late
        set middle [expr {($early + $late) / 2}]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
        set sum [expr {$sum + $middle}]
    }
    return [list $earliest [expr {$sum / [llength $pairs]}] $latest $low $high]
}

# Measure the five groups in shift, with test_mode held at 1, at every corner:
# the top group's registers (APB flops included), and each slice's clock pin
# plus the insertion that its view gives. The view's clock tree paths carry
# no derate, so the slice's share of the earliest and latest arrival is
# derated here as the top derates the slice's other arcs. Returns
# {corner {group {earliest mean latest lowest_midpoint highest_midpoint}}}.
proc measure_groups {} {
    set_case_analysis 1 [get_ports test_mode]
    set top_pins [all_registers -clock shift_clk_top -clock_pins -edge_triggered]
    set found {}
    foreach corner $::corner_names {
        set pairs [lmap pin $top_pins {clock_arrival shift_clk_top $corner $pin}]
        dict set found $corner top [spread $pairs]
        set index 0
        foreach slice [slice_insts] {
            set pin [get_pins [$slice getName]/clk]
            lassign [clock_arrival shift_clk_s$index $corner $pin] early late
            lassign [slice_clock_insertion $corner [get_property $pin slew_max]] inside_early inside_late
            set earliest [expr {$early + $inside_early * $::derate_early}]
            set latest [expr {$late + $inside_late * $::derate_late}]
            set middle [expr {($early + $late) / 2}]
            dict set found $corner slice$index [list $earliest [expr {($earliest + $latest) / 2}] $latest \
                [expr {$middle + $inside_early}] [expr {$middle + $inside_late}]]
            incr index
        }
    }
    unset_case_analysis [get_ports test_mode]
    return $found
}

# Mean arrival of each branch, summed over the corners, for balancing: the
# top group's registers without the APB flops, the APB flops, and each
# slice's clock pin. The APB flops are those on apb_clk while test_mode is
# free. The top group's tree has more wire in its delay than the trunks and
# the slices, so its delay grows less from the fast corner to the slow one,
# and a balance at one corner alone left the means 0.2 ns apart at the other.
# Balancing the sum leaves about equal and opposite differences at the two.
proc branch_means {} {
    set apb {}
    foreach pin [all_registers -clock apb_clk -clock_pins -edge_triggered] {
        dict set apb [get_full_name $pin] 1
    }
    set_case_analysis 1 [get_ports test_mode]
    set registers [all_registers -clock shift_clk_top -clock_pins -edge_triggered]
    set means [dict create]
    foreach corner $::corner_names {
        set pairs(top) {}
        set pairs(apb) {}
        foreach pin $registers {
            set branch [expr {[dict exists $apb [get_full_name $pin]] ? "apb" : "top"}]
            lappend pairs($branch) [clock_arrival shift_clk_top $corner $pin]
        }
        dict lappend means top [lindex [spread $pairs(top)] 1]
        dict lappend means apb [lindex [spread $pairs(apb)] 1]
        set index 0
        foreach slice [slice_insts] {
            lassign [clock_arrival shift_clk_s$index $corner [get_pins [$slice getName]/clk]] early late
            dict lappend means slice$index [expr {($early + $late) / 2}]
            incr index
        }
    }
    unset_case_analysis [get_ports test_mode]
    return [dict map {branch values} $means {tcl::mathop::+ {*}$values}]
}

# Core-clock insertion from the core_clk pin to the far slice's SRAMs, slow
# corner, test_mode at 0: the pin's late arrival and the slice's latest
proc far_slice_insertion {} {
    set_case_analysis 0 [get_ports test_mode]
    set slice [lindex [slice_insts] end]
    set pin [get_pins [$slice getName]/clk]
    set late [lindex [clock_arrival core_clk slow $pin] 1]
    set inside [expr {[lindex [slice_clock_insertion slow [get_property $pin slew_max]] 1] * $::derate_late}]
    unset_case_analysis [get_ports test_mode]
    return [expr {$late + $inside}]
}

# Write the group table and the shift gaps, and return the misses against the
# specification's limits. A group's skew is the spread of its registers'
# midpoints between early and late arrival, so that the derates of the path
# that they share count once; a slice's is the spread that its view gives,
# SRAMs included. The gaps take each group's earliest early and latest late
# arrival, since the groups share no clock path.
proc report_groups {file} {
    set found [measure_groups]
    set groups {top slice0 slice1 slice2 slice3}
    set misses {}
    set report [open $file w]
    puts $report "corner group earliest mean latest skew"
    foreach corner $::corner_names {
        set means {}
        foreach group $groups {
            lassign [dict get $found $corner $group] earliest mean latest low high
            set skew [expr {$high - $low}]
            lappend means $mean
            set line [format "%s %s %.3f %.3f %.3f %.3f" $corner $group $earliest $mean $latest $skew]
            puts $report $line
            puts "clock group: $line"
            if {$skew > $::group_shift_skew_max} {
                lappend misses "$group skew [format %.3f $skew] at $corner"
            }
        }
        set match [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
        puts "clock group: $corner means within [format %.3f $match] ns"
        puts $report [format "%s means within %.3f" $corner $match]
        if {$match > $::group_mean_match} {
            lappend misses "means [format %.3f $match] apart at $corner"
        }

        # Each group's latest to the next group's earliest, 4 ns later, and
        # slice 3's latest to the top's earliest in the next cycle
        foreach from $groups to [concat [lrange $groups 1 end] top] {
            set gap [expr {$::stagger_spacing + [lindex [dict get $found $corner $to] 0] - [lindex [dict get $found $corner $from] 2]}]
            puts "clock group: $corner gap $from to $to [format %.3f $gap] ns"
            puts $report [format "%s gap %s %s %.3f" $corner $from $to $gap]
            if {$gap < $::stagger_gap_min} {
                lappend misses "gap $from to $to [format %.3f $gap] at $corner"
            }
        }
    }
    set far [far_slice_insertion]
    puts "clock group: insertion from core_clk to the far slice's latest register [format %.3f $far] ns (slow)"
    puts $report [format "slow insertion far slice %.3f" $far]
    if {$far > $::insertion_max} {
        lappend misses "far slice insertion [format %.3f $far]"
    }
    close $report
    return $misses
}

proc mux_net {branch} {
    set inst [[ord::get_db_block] findInst [dict get $::group_muxes $branch]]
    if {$inst eq "NULL"} {
        utl::error FLW 80 "no group mux [dict get $::group_muxes $branch]"
    }
    return [[$inst findITerm X] getNet]
}

# Delay one branch with buffers right after its group mux until its mean,
# summed over the corners, reaches the target, wires estimated from the
# placement or the global routes
proc delay_branch {branch target estimate} {
    set added 0
    set buffer {}
    while {1} {
        set mean [dict get [branch_means] $branch]
        if {$mean >= $target - $::pad_tolerance} {
            break
        }
        set mux [[ord::get_db_block] findInst [dict get $::group_muxes $branch]]
        lassign [$mux getLocation] x y
        set buffer [insert_buffer -buffer_cell $::pad_buffer -net [[mux_net $branch] getName] \
            -location [list [microns $x] [expr {[microns $y] + 3.78}]] \
            -buffer_name clk_pad_$branch -net_name clk_pad_$branch]
        lappend ::pad_cells [get_full_name $buffer]
        estimate_parasitics -$estimate
        incr added
        if {$added > 60} {
            utl::error FLW 81 "$branch still at [format %.3f $mean] ns after 60 buffers, against [format %.3f $target] (corners summed)"
        }
    }

    # Size the last buffer to come nearest the target, since one step of the
    # pad buffer is about three times the tolerance
    if {$buffer ne ""} {
        set best [list [expr {abs($mean - $target)}] $::pad_buffer]
        foreach master $::pad_sizes {
            replace_cell $buffer $master
            estimate_parasitics -$estimate
            set error [expr {abs([dict get [branch_means] $branch] - $target)}]
            if {$error < [lindex $best 0]} {
                set best [list $error $master]
            }
        }
        replace_cell $buffer [lindex $best 1]
        estimate_parasitics -$estimate
        set mean [dict get [branch_means] $branch]
    }
    puts [format "clock: %s branch at %.3f ns after %d buffers, target %.3f (corners summed)" $branch $mean $added $target]
}

# Mean insertion of a slice from its view, summed over the corners
proc slice_inside_sum {} {
    set pin [get_pins [[lindex [slice_insts] end] getName]/clk]
    set inside 0.0
    foreach corner $::corner_names {
        lassign [slice_clock_insertion $corner [get_property $pin slew_max]] inside_early inside_late
        puts [format "clock: slice insertion from its view %.3f to %.3f ns (%s)" $inside_early $inside_late $corner]
        set inside [expr {$inside + ($inside_early + $inside_late) / 2}]
    }
    return $inside
}

# Balance the branches. Every slice pin is brought to the latest of them, or
# later where the top group's mean less the slice's own insertion asks for
# it, and the top group and the APB flops then to the slices' mean. Buffers
# only add delay, so a branch that is already late stays as it is. Means are
# summed over the corners.
proc balance_branches {estimate} {
    set inside [slice_inside_sum]
    set slices {slice0 slice1 slice2 slice3}
    set means [branch_means]
    dict for {branch mean} $means {
        puts [format "clock: %s branch at %.3f ns before balancing (corners summed)" $branch $mean]
    }
    set target [expr {max([dict get $means top] - $inside, [tcl::mathfunc::max {*}[lmap branch $slices {dict get $means $branch}]])}]
    foreach branch $slices {
        delay_branch $branch $target $estimate
    }
    set means [branch_means]
    set slice_mean [expr {[tcl::mathop::+ {*}[lmap branch $slices {dict get $means $branch}]] / 4}]
    delay_branch top [expr {$slice_mean + $inside}] $estimate
    delay_branch apb [dict get [branch_means] top] $estimate
}

# Return the delay that each branch lacks, by the same rule, from means
# summed over the corners
proc balance_deltas {means inside} {
    set slices {slice0 slice1 slice2 slice3}
    set target [expr {max([dict get $means top] - $inside, [tcl::mathfunc::max {*}[lmap branch $slices {dict get $means $branch}]])}]
    set deltas [dict create]
    foreach branch $slices {
        dict set deltas $branch [expr {$target - [dict get $means $branch]}]
    }
    set top_delta [expr {max(0.0, $target + $inside - [dict get $means top])}]
    dict set deltas top $top_delta
    dict set deltas apb [expr {max(0.0, [dict get $means top] + $top_delta - [dict get $means apb])}]
    return $deltas
}

# Give a slice's trunk, from its group mux to the slice's clock pin, the
# trunk rule and layers
proc rule_trunk {slice} {
    set net [[$slice findITerm clk] getNet]
    set nets {}
    while {1} {
        lappend nets [$net getName]
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] ni [concat $::trunk_buffer $::pad_buffer $::pad_sizes]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    foreach name $nets {
        assign_ndr -ndr clock_trunk -net $name
    }
    keep_net_layers [get_nets $nets] $::trunk_layers
    return [llength $nets]
}
