# Scan flop swap

set block [ord::get_db_block]

# Find or make the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    utl::error FLW 20 "the netlist has no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# A scan flop before the swap would already be in functional use
set scan_masters [dict values $scan_twins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        utl::error FLW 21 "[$inst getName] is a scan flop before the swap"
    }
}

# Replace each flop by its twin under the same name and nets
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
}
puts "scan: swapped $swapped flops to scan flops, enabled by $scan_enable_port"
