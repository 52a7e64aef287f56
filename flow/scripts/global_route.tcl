# Global route stage

set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/repair.tcl

# Route globally, stopping on any overflow
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
global_route -congestion_report_file $::env(REPORT_DIR)/5_1_grt.congestion.rpt -verbose

# Time the global routes
estimate_parasitics -global_routing
report_corner_slacks 5_1_grt_before_repair

# Repair what the routes cost
global_route -start_incremental
repair_modes
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_grt.congestion.rpt

# Report, and stop unless timing is close enough for detailed routing
global_connect
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
set slacks [report_corner_slacks 5_1_grt]
report_register_clocks 5_1_grt
report_cell_mix 5_1_grt
report_design_area
foreach corner $corners {
  if {[dict get $slacks $corner setup] < $route_setup_floor} {
    error "grt: setup slack [dict get $slacks $corner setup] at $corner is below $route_setup_floor"
  }
  if {[dict get $slacks $corner hold] < $route_hold_floor} {
    error "grt: hold slack [dict get $slacks $corner hold] at $corner is below $route_hold_floor"
  }
}
write_guides $::env(BUILD_DIR)/5_1_grt.guide
save_stage 5_1_grt
