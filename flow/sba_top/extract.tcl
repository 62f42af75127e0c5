# Extraction as sign-off makes it

# The router's own extraction gives double-width wires half the resistance
# that sign-off's gives them, so the balance of the clock branches is judged
# on this one: the kit's rules and via resistances, read from the DEF.
source $::env(EXTRACT_KIT)
read_kit_lefs
read_lef $::env(EXTRACT_SLICE_LEF)
read_def $::env(EXTRACT_DEF)
puts "extract: read $::env(EXTRACT_DEF)"

# Extract with the rules' first model, then write the SPEF
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
