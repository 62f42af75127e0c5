# Corner parasitics of a finished level

source $::env(EXTRACT_KIT)
read_kit_lefs
if {$::env(EXTRACT_SLICE_LEF) ne ""} {
    read_lef $::env(EXTRACT_SLICE_LEF)
}
read_def $::env(EXTRACT_DEF)

# Scale the rules to the corner
# The kit's rules are nominal. The slow and fast corners take capacitance 12%
# above and below them with the resistance unchanged, as sign-off does.
set scale $::env(EXTRACT_CAP_SCALE)
set rules [file rootname $::env(EXTRACT_SPEF)].rules
scaled_rules $::env(EXTRACT_RULES) $rules $scale 1.0

# Extract and write the SPEF
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF), capacitance times $scale"
