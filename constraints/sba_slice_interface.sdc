# Slice ports toward the top

# Every port here has a register at both ends, a spine register in the top
# and a slice register inside. Of the 8.083 ns left after setup uncertainty,
# the top keeps 4.0 ns for clock to output and the spine wire, and the slice
# gets the rest. The same figures serve the 20 ns test clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $slice_clock]

# Time the write and read commands
set command_inputs [get_ports {wr_* rd_valid rd_parity rd_bank rd_addr*}]
set_input_delay {*}$outside -max 4.0 $command_inputs
set_input_delay {*}$outside -min 0.0 $command_inputs

# Time the memory test controls
set bist_inputs [get_ports {bist_en bist_valid bist_write bist_addr* bist_data bist_inject bist_clear}]
set_input_delay {*}$outside -max 4.0 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs

# Time the lane, status and fail outputs
set slice_outputs [get_ports {rd_lane* st_* bist_fail*}]
set_output_delay {*}$outside -max 4.0 $slice_outputs
set_output_delay {*}$outside -min 0.0 $slice_outputs
