# Top extraction

# Read the routed database
source flow/acb_top/setup.tcl
read_db $::env(EXTRACT_DB)

# Extract the routed wires
# The run ends here, because extraction drops the router's patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
