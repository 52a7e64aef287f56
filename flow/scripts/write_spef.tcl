# Parasitics of a routed level

set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl

# Extract the routed wires and write them for flat timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $::env(BUILD_DIR)/final.spef
puts "spef: wrote $::env(BUILD_DIR)/final.spef"
