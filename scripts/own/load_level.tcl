# Loading of layouts and netlists

set flow_dir [file normalize [file dirname [info script]]/../../flow]
source $flow_dir/lib/kit.tcl

proc require_file {path what} {
    if {$path eq "" || ![file exists $path]} {
        puts "FAIL: no $what ($path)"
        exit 1
    }
}

# Read each corner's Liberty as sign-off reads it: the flow platform's copy
# where it has one, else the kit's. The platform holds revision 0.1.3 of the
# standard cells, the kit 0.1.4, whose pin capacitance ranges made the top's
# worst functional path 0.14 ns slower than sign-off's on the same SPEF.
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

proc signoff_liberty {file} {
    set copy $::platform_lib_dir/[file tail $file]
    if {[file exists $copy]} {
        return $copy
    }
    return $file
}

proc read_check_corners {} {
    define_corners {*}$::corner_names
    foreach corner $::corner_names {
        read_liberty -corner $corner [signoff_liberty $::kit_dir/sg13g2_stdcell/lib/$::corner_cells($corner).lib]
        foreach macro $::sram_macros {
            read_liberty -corner $corner [signoff_liberty $::kit_dir/sg13g2_sram/lib/${macro}_$::corner_srams($corner).lib]
        }
    }
}

# Read the kit's views, the slice abstract where the level holds slices, and
# the level's DEF
proc load_level {def {slice_lef ""}} {
    require_file $def "layout"
    read_kit_lefs
    if {$slice_lef ne ""} {
        require_file $slice_lef "slice abstract"
        read_lef $slice_lef
    }
    read_check_corners
    read_def $def
    source $::rc_file
    puts "load: read $def"
}

# Netlists and parasitics of the whole block, the slices kept as instances
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set max_unannotated 500

proc check_block_inputs {} {
    set inputs [list $::env(OWN_SLICE_NETLIST) "slice netlist" $::env(OWN_TOP_NETLIST) "top netlist"]
    foreach corner $::corner_names {
        set upper [string toupper $corner]
        lappend inputs $::env(OWN_SLICE_SPEF_$upper) "slice parasitics at the $corner corner"
        lappend inputs $::env(OWN_TOP_SPEF_$upper) "top parasitics at the $corner corner"
    }
    foreach {path what} $inputs {
        require_file $path $what
    }
}

proc read_block_netlists {} {
    read_check_corners
    read_verilog $::env(OWN_SLICE_NETLIST)
    read_verilog $::env(OWN_TOP_NETLIST)
}

# Link the block again for each mode, since a link drops the constraints and
# parasitics of the mode before
proc link_block {} {
    link_design -hier sba_top
    foreach corner $::corner_names {
        set upper [string toupper $corner]
        read_spef -corner $corner $::env(OWN_TOP_SPEF_$upper)
        foreach slice $::slices {
            read_spef -corner $corner -path $slice $::env(OWN_SLICE_SPEF_$upper)
        }
    }
    sta::with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        puts "FAIL: no count of unannotated drivers in the annotation report"
        exit 1
    }
    puts "load: linked sba_top with [llength $::slices] slices, parasitics read for $::corner_names, $unannotated drivers without them"

    # Fail on parasitics that do not belong to these netlists. About 260
    # drivers, the ports' and the ties', have no wire; a SPEF left from an
    # earlier layout left 2,852 without parasitics and misread every path.
    if {$unannotated > $::max_unannotated} {
        puts "FAIL: $unannotated drivers have no parasitics (at most $::max_unannotated), so the SPEF files do not match the netlists"
        exit 1
    }
}

proc mode_constraints {mode} {
    set folder constraints
    if {[info exists ::env(OWN_SDC_DIR)] && $::env(OWN_SDC_DIR) ne ""} {
        set folder $::env(OWN_SDC_DIR)
    }
    return $folder/sba_top_$mode.sdc
}

# Read one mode's constraints, on the built tree or on ideal clocks before it
proc load_mode {mode} {
    set sdc [mode_constraints $mode]
    require_file $sdc "constraints of mode $mode"
    if {$::env(OWN_CLOCK_TREE)} {
        set ::clock_tree_built 1
    }
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^.*WARNING STA-.*(?:not found|nothing|left out).*$} $log]
    if {[llength $misses] > 0} {
        puts "FAIL: [llength $misses] names in the constraints of $mode match nothing, first: [lindex $misses 0]"
        exit 1
    }
    if {$::env(OWN_CLOCK_TREE)} {
        set_propagated_clock [all_clocks]
    }
    puts "load: mode $mode from $sdc, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}
