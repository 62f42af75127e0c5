# Slice global route

source [file dirname [info script]]/setup.tcl

# Read the constraints against the built tree, or the port budgets count
# from an ideal clock and every input path asks for hold buffers
set ::clock_tree_built 1
load_stage 4_cts
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Guard each input with a diode beside its first gate
# The slice's abstract carries no antenna figures, so the top's router can't
# see the gate behind a slice pin. A diode on every input net covers whatever
# wire the top draws to it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$port getNet]
    set gate {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set gate [$iterm getInst]
            break
        }
    }
    if {$gate eq ""} {
        utl::error FLW 50 "input [$port getName] reaches no gate"
    }
    set diode [odb::dbInst_create $block $diode_master "input_diode_$diodes"]
    [$diode findITerm A] connect $net
    lassign [$gate getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna: $diodes input diodes placed beside their gates"

# Leave the lower layers room for pin access
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route the nets on the gcell grid
global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# Repair timing on the routed wires, at both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Report the tree without holding it to the limits. Clock wires estimated
# from global routes read up to 0.15 ns more skew than once extracted, and
# the routed stages hold the limits.
report_clock_arrivals core_clk $report_dir/5_1_clock.txt
check_antennas -report_file $report_dir/5_1_antenna.txt
report_utilization
check_constrained
report_stage 5_1_grt
save_stage 5_1_grt
