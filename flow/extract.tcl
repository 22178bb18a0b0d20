# Parasitic extraction of a routed database

source flow/settings.tcl
read_db $::env(EXTRACT_ODB)

# Extract
# This session writes no database, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
puts "FLOW extract: $::env(EXTRACT_ODB) to $::env(EXTRACT_SPEF)"
