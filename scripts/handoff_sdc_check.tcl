# Fresh timing of one hand-off mode and corner

set level $::env(CHECK_LEVEL)
set sdc $::env(CHECK_SDC)
set report $::env(CHECK_REPORT)

# Read the hand-off views and the kit's Liberty
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_spef $::env(CHECK_SPEF)

# Read the written constraints alone
puts "check: reading $sdc"
read_sdc $sdc
puts "check: constraints read"

# Time recovery, removal and clock gating as well, as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst slack of each side, then its path
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 4 > $report
report_checks -path_delay min -format full_clock_expanded -digits 4 >> $report
puts [format "slack: setup %.6f hold %.6f" $setup $hold]
