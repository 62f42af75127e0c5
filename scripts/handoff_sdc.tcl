# Hand-off SDC of one mode and corner

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc [file normalize $::env(HANDOFF_SOURCE)]
set constraints_dir [file dirname $source_sdc]
set out_file $::env(HANDOFF_OUT)

# Read the final layout with its corner's views and parasitics
source $::env(HANDOFF_KIT)
read_kit_lefs
if {$::env(HANDOFF_SLICE_LEF) ne ""} {
    read_lef $::env(HANDOFF_SLICE_LEF)
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
puts "handoff-sdc: $level $mode $corner, layout $::env(HANDOFF_DEF)"

namespace eval ::handoff {
    variable calls {}
    variable queries {}
    variable recording 1
    variable handle {^_[0-9a-f]+_p_([A-Za-z]+)$}
    variable query_of_type {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets}
}

# Find the constraints file and line behind the current call
proc ::handoff::site {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
        set file [file normalize [dict get $frame file]]
        if {[file dirname $file] eq $::constraints_dir} {
            return [list $file [dict get $frame line]]
        }
    }
    error "a constraint call outside $::constraints_dir"
}

# Keep what each query asked for, so that its words can be written again
# A query that names objects by handle can't be written, so it is left out
# and its objects are later written by name.
proc ::handoff::remember {query words result} {
    variable queries
    if {[llength $result] == 0} return
    foreach word $words {
        foreach item $word {
            if {[regexp $::handoff::handle $item]} return
        }
    }
    dict set queries $result [list $query {*}$words]
}

foreach query {get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_clocks} {
    rename ::$query {}
    proc ::$query {args} [format {
        set call [linsert $args 0 ::sta::%1$s]
        set result [uplevel 1 $call]
        ::handoff::remember %1$s $args $result
        return $result
    } $query]
}

# Record every constraint command that the constraints files call themselves
# Calls from inside a procedure, such as the arrival helper's, are the
# timer's own work and are not written.
proc ::handoff::record {command words} {
    variable calls
    variable recording
    if {!$recording || [info level] != 2} return
    foreach word $words {
        if {$word eq ""} {
            lassign [site] file line
            error "$file:$line: $command has an empty argument, so a query matched nothing"
        }
    }
    lappend calls [list command [site] $command $words]
}

set wrapped 0
foreach command [concat [info commands ::set_*] [info commands ::create_*] [info commands ::group_path] \
                     [info commands ::remove_*] [info commands ::unset_*] [info commands ::reset_*]] {
    set name [namespace tail $command]
    if {[namespace origin $command] ne "::sta::$name"} continue
    rename $command {}
    proc ::$name {args} [format {
        ::handoff::record %1$s $args
        set call [linsert $args 0 ::sta::%1$s]
        uplevel 1 $call
    } $name]
    incr wrapped
}

# Note where each reference pin was chosen, so that the comment above it comes along
# The constraints source the helper themselves, which defines the procedure
# afresh, so it is wrapped again after every source.
proc ::handoff::wrap_arrival {args} {
    if {[info procs ::at_mean_arrival] eq "" || [string match *handoff* [info body ::at_mean_arrival]]} return
    if {[info procs ::handoff::arrival] ne ""} {
        rename ::handoff::arrival {}
    }
    rename ::at_mean_arrival ::handoff::arrival
    proc ::at_mean_arrival {clock} {
        set words [::handoff::arrival $clock]
        if {[lsearch -exact $words -reference_pin] < 0} {
            lassign [::handoff::site] file line
            error "$file:$line: $clock has no reference pin, so its tree is not propagated"
        }
        if {$::handoff::recording && [info level] == 1} {
            lappend ::handoff::calls [list arrival [::handoff::site] $clock $words]
        }
        return $words
    }
}
trace add execution source leave ::handoff::wrap_arrival

# Read the constraints as sign-off does, on the built tree
set ::clock_tree_built 1
set here [pwd]
if {[catch {uplevel #0 [list source $source_sdc]} message]} {
    puts $::errorInfo
    exit 1
}
cd $here
set ::handoff::recording 0
puts "handoff-sdc: read [llength $::handoff::calls] constraint calls from [file tail $source_sdc], $wrapped commands watched"

# Write one argument as SDC text
# Names go inside one pair of braces, which keeps brackets and dollar signs
# in cell names literal.
proc ::handoff::braced {names} {
    foreach name $names {
        if {[regexp {[\s{}\\]} $name]} {
            error "the name '$name' can't be written inside braces"
        }
    }
    if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_*]+$} [lindex $names 0]]} {
        return [lindex $names 0]
    }

    # Wrap a long list inside its braces
    set lines {}
    set current ""
    foreach name $names {
        if {$current ne "" && [string length "$current $name"] > 80} {
            lappend lines $current
            set current $name
        } elseif {$current eq ""} {
            set current $name
        } else {
            append current " $name"
        }
    }
    lappend lines $current
    return "{[join $lines "\n        "]}"
}

proc ::handoff::object_names {type items} {
    set names [lmap item $items {
        expr {$type eq "Clock" ? [sta::get_name $item] : [sta::get_full_name $item]}
    }]
    return "\[[dict get $::handoff::query_of_type $type] [braced [lsort -unique $names]]\]"
}

proc ::handoff::query_text {query} {
    set words [lassign $query command]
    set pieces [list $command]
    foreach word $words {
        lappend pieces [expr {[string match -* $word] ? $word : [braced $word]}]
    }
    return "\[[join $pieces { }]\]"
}

proc ::handoff::text {word} {
    variable queries
    variable handle
    if {[dict exists $queries $word]} {
        return [query_text [dict get $queries $word]]
    }
    set types {}
    foreach item $word {
        if {![regexp $handle $item -> type]} {
            if {[string is double -strict $word] && [string length $word] > 10} {
                return [format %.6g $word]
            }
            return [list $word]
        }
        if {![dict exists $::handoff::query_of_type $type]} {
            error "an object of type $type can't be written"
        }
        dict set types $type 1
    }
    if {[dict size $types] != 1} {
        error "an argument mixes objects of types [dict keys $types]"
    }
    set type [dict keys $types]

    # Split a joined list into the queries that made it
    set parts {}
    set at 0
    set count [llength $word]
    while {$at < $count} {
        set best {}
        dict for {result query} $queries {
            set length [llength $result]
            if {$length > [llength $best] && [lrange $word $at [expr {$at + $length - 1}]] eq $result} {
                set best $result
            }
        }
        if {[llength $best] == 0} {
            return [object_names $type $word]
        }
        lappend parts [dict get $queries $best]
        incr at [llength $best]
    }

    # Merge parts of one plain query into one pattern list
    set command [lindex $parts 0 0]
    set patterns {}
    foreach part $parts {
        if {[lindex $part 0] ne $command || [llength $part] != 2 || [string match -* [lindex $part 1]]} {
            return [object_names $type $word]
        }
        lappend patterns {*}[lindex $part 1]
    }
    return [query_text [list $command $patterns]]
}

# Break a command longer than 100 characters before its options
proc ::handoff::line {command words} {
    set units [list $command]
    set pending ""
    foreach word $words {
        set piece [text $word]
        if {$pending ne ""} {
            if {[regexp {^-[a-z]} $piece]} {
                lappend units $pending
                set pending $piece
            } else {
                lappend units "$pending $piece"
                set pending ""
            }
        } elseif {[regexp {^-[a-z]} $piece]} {
            set pending $piece
        } else {
            lappend units $piece
        }
    }
    if {$pending ne ""} {
        lappend units $pending
    }
    set lines {}
    set current ""
    foreach unit $units {
        set last [lindex [split $current \n] end]
        if {$current eq ""} {
            set current $unit
        } elseif {[string first \n $unit] >= 0 || [string length "$last $unit"] > 98} {
            lappend lines $current
            set current "    $unit"
        } else {
            append current " $unit"
        }
    }
    lappend lines $current
    return [join $lines " \\\n"]
}

# Read a file once, and find the paragraph that holds a line
proc ::handoff::file_lines {file} {
    variable lines
    if {![info exists lines($file)]} {
        set handle [open $file]
        set lines($file) [split [read $handle] \n]
        close $handle
    }
    return $lines($file)
}

proc ::handoff::paragraph_start {file line} {
    set text [file_lines $file]
    set start $line
    while {$start > 1 && [string trim [lindex $text [expr {$start - 2}]]] ne ""} {
        incr start -1
    }
    return $start
}

# Write the commands in the order they ran, each under the comments above it
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
    set_case_analysis set_disable_timing set_logic_zero set_logic_one}
set body {}
set shown {}
set paragraph {}
set exceptions 0
set references {}
foreach call $::handoff::calls {
    lassign $call kind site name words
    lassign $site file line
    set start [::handoff::paragraph_start $file $line]
    if {[list $file $start] ne $paragraph} {
        set paragraph [list $file $start]
        lappend body ""
    }
    set text [::handoff::file_lines $file]
    set reasons 0
    for {set at $start} {$at < $line} {incr at} {
        set comment [string trim [lindex $text [expr {$at - 1}]]]
        if {[string index $comment 0] ne "#"} continue
        incr reasons
        if {[dict exists $shown $file $at]} continue
        dict set shown $file $at 1
        lappend body $comment
    }
    if {$kind eq "arrival"} {
        dict set references $name [sta::get_full_name [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]]
        continue
    }
    # Take a label alone as no reason
    if {$name in $exception_commands} {
        if {$reasons < 2} {
            error "[file tail $file]:$line: $name has no reason in a comment above it"
        }
        incr exceptions
    }
    lappend body [::handoff::line $name $words]
}

# Drop the blank lines that paragraphs without commands left behind
set cleaned {}
foreach entry $body {
    if {$entry eq "" && ([llength $cleaned] == 0 || [lindex $cleaned end] eq "")} continue
    lappend cleaned $entry
}
if {[lindex $cleaned end] eq ""} {
    set cleaned [lrange $cleaned 0 end-1]
}

set title [string trimleft [lindex [::handoff::file_lines $source_sdc] 0] "# "]
set header [list \
    "# $title, $corner corner" \
    "# Written by scripts/handoff_sdc.tcl from $::env(HANDOFF_SOURCE) and the final layout" \
    "" \
    "set sdc_version 2.1" \
    "set_units -time ns -capacitance pF -resistance kOhm" \
    "current_design $level"]
if {[dict size $references]} {
    lappend header "" \
        "# Reference pins" \
        "# Port delays that count from a clock's mean arrival at its registers name" \
        "# the register nearest that mean at this corner with -reference_pin, so" \
        "# each corner has a file of its own."
    dict for {clock pin} $references {
        lappend header "# $clock: $pin"
    }
}
set footer [list \
    "" \
    "# Time the built tree" \
    "# Clocks propagate through the final layout's tree, and early and late paths" \
    "# take the derates above on one chip, as sign-off times them." \
    "set_propagated_clock \[all_clocks\]" \
    "set_operating_conditions -analysis_type on_chip_variation"]

file mkdir [file dirname $out_file]
set handle [open $out_file.partial w]
puts $handle [join [concat $header [list ""] $cleaned $footer] \n]
close $handle
file rename -force $out_file.partial $out_file
puts "handoff-sdc: wrote $out_file, [llength [lsearch -all -exact [lmap call $::handoff::calls {lindex $call 0}] command]] commands,\
    $exceptions exceptions, reference pins [dict size $references]"
dict for {clock pin} $references {
    puts "handoff-sdc: reference $clock $pin"
}
