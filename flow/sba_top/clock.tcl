# Top-level clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/groups.tcl
load_top_stage 2_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The top group's tree gets no wider rule. Sign-off's extraction gives a
# double-width wire the resistance of a single one, so with the builder's
# rule on half its levels the flow read one gated branch 0.13 ns early at the
# fast corner, and 70 ends missed hold at sign-off.
proc tree_options {} {
    return [list -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
        -sink_clustering_size $::clock_cluster_size -sink_clustering_max_diameter $::clock_cluster_diameter \
        -apply_ndr none {*}[tree_skew_options $::clock_max_skew]]
}

# Buffer each clock port, since sign-off asks for a buffer between every
# port and its logic and the tree builder starts below the group muxes
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -buffer_cell $clock_port_buffer -net [[$bterm getNet] getName] \
        -location [list [microns $x] [expr {[microns $y] + 3.78}]] -buffer_name clk_port -net_name clk_port]
    set_dont_touch $buffer
}
puts "clock: [llength $clock_ports] clock ports buffered with $clock_port_buffer"

# Build the trees of the gated branches first, then the top group's and the
# APB flops' trees. The builder then counts each gated branch's delay into the
# tree above it. Built in one call, each net's tree stood alone, and the flops
# behind the clock gates came up to 1.4 ns after the others.
set gated_nets {}
foreach iterm [[mux_net top] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "clock: [llength $gated_nets] gated branches in the top group"
clock_tree_synthesis -clk_nets $gated_nets {*}[tree_options]
clock_tree_synthesis -clk_nets [list [[mux_net top] getName] [[mux_net apb] getName]] {*}[tree_options]

# Keep the tree's upper nets, all but those that reach registers, on Metal4
# and Metal5. Left to choose, the router put some long nets of the egress
# buffer's gated trees on lower layers, and their registers' arrivals moved
# by up to 0.17 ns from the placement estimate that the tree was balanced on.
set upper_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver [$driver getInst]
    if {![string match clkbuf_* [$driver getName]] && [[$driver getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        lappend upper_nets [$net getName]
    }
}
keep_net_layers [get_nets $upper_nets] $clock_upper_layers
puts "clock: [llength $upper_nets] upper nets of the top group's trees on $clock_upper_layers"

# Lay a trunk of large buffers from each slice's group mux along the spine to
# the slice's clock pin. The buffers stand in a row below the lane bands,
# about every trunk_spacing microns along the way.
set row_top 0
foreach row [$block getRows] {
    set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set trunk_y [expr {[microns $row_top] - ($lane_band_rows + $trunk_rows_below_lanes) * $row_height}]
set trunk_width [microns [[[ord::get_db] findMaster $trunk_buffer] getWidth]]

proc point_along {path distance} {
    foreach {x0 y0} [lrange $path 0 1] break
    foreach {x1 y1} [lrange $path 2 end] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length} {
            set share [expr {$distance / $length}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
        set x0 $x1
        set y0 $y1
    }
    return [list $x0 $y0]
}

# Trunk rule, double width and spacing, given before the trunks are timed
create_ndr -name clock_trunk -width *2 -spacing *2

# Lay each trunk
set trunk_cells {}
set index 0
foreach slice [slice_insts] {
    set mux [$block findInst [dict get $group_muxes slice$index]]
    lassign [$mux getLocation] mux_x mux_y
    set mux_x [microns $mux_x]
    set mux_y [microns $mux_y]
    set pin [$slice findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set path [list $mux_x $mux_y $mux_x $trunk_y $pin_x $trunk_y $pin_x $pin_y]
    set length [expr {abs($trunk_y - $mux_y) + abs($pin_x - $mux_x) + abs($pin_y - $trunk_y)}]
    set stages [expr {int(ceil(($length - $trunk_first_gap) / $trunk_spacing))}]
    set step [expr {($length - $trunk_first_gap) / $stages}]

    # Insert from the pin back to the mux, so that each buffer drives the last
    set load [get_pins [$slice getName]/clk]
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
        lassign [point_along $path [expr {$trunk_first_gap + $stage * $step}]] x y
        set x [expr {min($x, $pin_x - $trunk_width)}]
        set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $load -location [list $x $y] \
            -buffer_name clk_trunk_s${index}_$stage -net_name clk_trunk_s${index}_$stage]
        set load [get_pins [get_full_name $buffer]/A]
        lappend trunk_cells [get_full_name $buffer]
    }
    rule_trunk $slice
    puts [format "clock: trunk to %s/clk, %.0f um in %d stages of %.0f um" [$slice getName] $length $stages $step]
    incr index
}

# Time the trees as built
set ::clock_tree_built 1
time_top_stage
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the branches at the slow corner
set pad_cells {}
balance_branches placement

# Legalize the trunk and balancing buffers, and keep them from later repairs
detailed_placement
check_placement -verbose
foreach name [concat $trunk_cells $::pad_cells] {
    set_dont_touch [get_cells $name]
}

# Rule the balancing buffers' nets of each trunk too
foreach slice [slice_insts] {
    puts "clock: trunk to [$slice getName]/clk, [rule_trunk $slice] nets at double width and spacing on $trunk_layers"
}

# Report the groups as built, then repair setup and hold at both corners
estimate_parasitics -placement
report_groups $report_dir/3_cts_groups_tree.txt
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constrained
report_clock_skew -setup -corner slow > $report_dir/3_cts_skew.txt
set misses [report_groups $report_dir/3_cts_groups.txt]
report_stage 3_cts
save_stage 3_cts 1
if {[llength $misses] > 0} {
    utl::error FLW 82 "clock groups miss their limits: [join $misses {, }]"
}
puts "clock group: every group within its limits"
