# Static IR drop of one level in one mode

source [file dirname [info script]]/load_level.tcl
set level $::env(OWN_LEVEL)
set mode $::env(OWN_MODE)
set activity $::env(OWN_ACTIVITY)
set out_dir $::env(OWN_REPORTS)
set supply_voltage 1.2
file mkdir $out_dir

# Read the typical corner, at which the power and the drop are judged
require_file $::env(OWN_DEF) "layout"
read_kit_lefs
if {$level eq "top"} {
    require_file $::env(OWN_SLICE_LEF) "slice abstract"
    read_lef $::env(OWN_SLICE_LEF)
}
read_kit_corner typ
read_def $::env(OWN_DEF)
source $rc_file

# Take the extracted wires of a routed level, or estimate them from the placement
if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
    require_file $::env(OWN_SPEF) "parasitics at the typical corner"
    read_spef $::env(OWN_SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc constraints/sba_${level}_$mode.sdc
puts "ir: $level, mode $mode, read $::env(OWN_DEF)"

# Set the switching activity per period of the mode's fastest clock
set clock [lindex [lsort -command {apply {{a b} {expr {[$a period] < [$b period] ? -1 : 1}}}} [all_clocks]] 0]
set_power_activity -global -activity $activity -clock [get_name $clock]
puts "ir: activity $activity per [get_name $clock] period"

# Give each slice its own level's power in this mode
set block [ord::get_db_block]
set slice_power 0.0
if {$level eq "top"} {
    require_file $::env(OWN_SLICE_RESULTS) "slice results of mode $mode"
    set results [open $::env(OWN_SLICE_RESULTS)]
    set slice_power [dict get [read $results] power]
    close $results
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
        }
    }
    puts [format "ir: each slice draws %.2f mW" [expr {1000 * $slice_power}]]
}

# Feed the slice over its TopMetal1 supply pins, as the top's straps join
# them along their length, and the top at its north taps alone
proc write_sources {net voltage file} {
    set bterm [$::block findBTerm $net]
    if {$bterm eq "NULL"} {
        puts "FAIL: the layout has no supply pin $net"
        exit 1
    }
    set dbu [$::block getDbUnitsPerMicron]
    set sources [open $file w]
    set count 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
            puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $size $voltage]
            incr count
        }
    }
    close $sources
    return $count
}

set results [dict create power 0.0]
foreach {net voltage} [list VDD $supply_voltage VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    if {$level eq "top"} {
        set count [write_sources $net $voltage $out_dir/top_$net.vsrc]
        puts "ir: $net fed at $count taps"
        set source_options [list -vsrc $out_dir/top_$net.vsrc]
    } else {
        set source_options [list -source_type STRAPS]
    }
    utl::teeStringBegin
    analyze_power_grid -net $net -corner typ {*}$source_options -voltage_file $out_dir/${level}_${mode}_$net.csv
    set log [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $log -> drop] || ![regexp {Total power\s*:\s*(\S+)\s*W} $log -> power]} {
        puts "FAIL: no drop or power found in the analysis of $net"
        exit 1
    }
    dict set results drop_$net $drop
    dict set results power $power
    set report [open $out_dir/${level}_${mode}_$net.txt w]
    puts $report $log
    close $report
}

set file [open $::env(OWN_RESULTS) w]
puts $file $results
close $file
puts [format "ir: %s %s power %.2f mW, drop VDD %.2f mV, VSS %.2f mV, before scaling" $level $mode \
    [expr {1000 * [dict get $results power]}] [expr {1000 * [dict get $results drop_VDD]}] [expr {1000 * [dict get $results drop_VSS]}]]
