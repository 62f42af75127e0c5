# Kit, macros and corners

set kit_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set site_name CoreSite

# Take the LEF views of the open flow's platform for this kit, since sign-off
# reads the layout against them. The kit's own technology LEF names its via
# rules otherwise, and a DEF written with it does not read back there.
set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef_dir/sg13g2_tech.lef
set cell_lef $platform_lef_dir/sg13g2_stdcell.lef

# SRAMs of the slice, data banks first
set sram_data   RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_parity RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_macros [list $sram_data $sram_parity]

# Corners: setup at slow, hold at fast and slow; typical for views alone
set corner_names {slow fast}
set corner_cells(slow) sg13g2_stdcell_slow_1p08V_125C
set corner_cells(fast) sg13g2_stdcell_fast_1p32V_m40C
set corner_cells(typ) sg13g2_stdcell_typ_1p20V_25C
set corner_srams(slow) slow_1p08V_125C
set corner_srams(fast) fast_1p32V_m55C
set corner_srams(typ) typ_1p20V_25C

# Wire values of the open flow's platform for this kit
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Scale the extraction rules to the corner's wire values
# The platform ships one nominal model, so each corner gets a copy with its
# capacitance and resistance columns scaled.
proc scaled_rules {source target capacitance resistance} {
    set in [open $source]
    set out [open $target w]
    set kind ""
    set in_table 0
    while {[gets $in line] >= 0} {
        if {[regexp {^Metal \d+ (\w+)} $line -> word]} {
            set kind $word
        } elseif {[string match "DIST count*" $line]} {
            set in_table 1
        } elseif {[string match "END DIST*" $line]} {
            set in_table 0
        } elseif {$in_table && [llength $line] == 4} {
            lassign $line first coupling fringe wire
            if {$kind eq "RESOVER"} {
                set line [list $first $coupling $fringe [expr {$wire * $resistance}]]
            } else {
                set line [list $first [expr {$coupling * $capacitance}] [expr {$fringe * $capacitance}] [expr {$wire * $resistance}]]
            }
        }
        puts $out $line
    }
    close $in
    close $out
}

proc macro_lef {macro} {
    if {[file exists $::platform_lef_dir/$macro.lef]} {
        return $::platform_lef_dir/$macro.lef
    }
    return $::kit_dir/sg13g2_sram/lef/$macro.lef
}

proc read_kit_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::sram_macros {
        read_lef [macro_lef $macro]
    }
}

# Read one corner alone, for a timing view of its own
proc read_kit_corner {corner} {
    define_corners $corner
    read_liberty -corner $corner $::kit_dir/sg13g2_stdcell/lib/$::corner_cells($corner).lib
    foreach macro $::sram_macros {
        read_liberty -corner $corner $::kit_dir/sg13g2_sram/lib/${macro}_$::corner_srams($corner).lib
    }
}

proc read_kit_corners {} {
    define_corners {*}$::corner_names
    foreach corner $::corner_names {
        read_liberty -corner $corner $::kit_dir/sg13g2_stdcell/lib/$::corner_cells($corner).lib
        foreach macro $::sram_macros {
            read_liberty -corner $corner $::kit_dir/sg13g2_sram/lib/${macro}_$::corner_srams($corner).lib
        }
    }
}
