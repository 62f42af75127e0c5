# Synthesis of one level

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT_DIR)
source $env(FLOW_LIB)/cells.tcl
file mkdir $out_dir

# Read the slow corner first, since it sets the units, then the macros
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high_cell -low $tie_low_cell
set_thread_count 4

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -include $env(SYNTH_INCLUDE) {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
puts "synthesis: wrote $out_dir/$top.v"
