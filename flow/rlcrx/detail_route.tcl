# Top level detailed route

set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/backend_settings.tcl
source $::env(LEVEL_DIR)/backend_procs.tcl

# Route in detail on the global guides, signals up to M7
# The time limit stops a route that does not converge, with its violations
# left in the report.
read_guides $::env(BUILD_DIR)/5_1_grt.guide
detailed_route -output_drc $::env(REPORT_DIR)/5_2_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_time_limit $route_time_limit -verbose 1

# Count the violations left
set file [open $::env(REPORT_DIR)/5_2_route.drc.rpt]
set violations [llength [lsearch -all [split [read $file] \n] {violation type*}]]
close $file
puts "route: $violations violations left"

# Save before extraction, which drops the router's patches
global_connect
save_stage 5_2_route

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage_timing 5_2_route
report_mode_slacks 5_2_route
report_top_clocks 5_2_route
