# Top level global route

set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/estimates.tcl
source $::env(LEVEL_DIR)/backend_settings.tcl
source $::env(LEVEL_DIR)/backend_procs.tcl

# Count the overflow places of the last congestion report
# The router ends with overflow left and only reports it, so the stage
# counts it itself. The database keeps the markers of the last route that
# overflowed, and a route without overflow writes those old markers into its
# report, so each route starts without them and without a report.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $::env(REPORT_DIR)/5_1_grt.congestion.rpt
}
proc overflow_count {} {
  set report $::env(REPORT_DIR)/5_1_grt.congestion.rpt
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    set count [llength [lsearch -all [split [read $file] \n] {violation type*}]]
    close $file
  }
  puts "grt: $count places of overflow"
  return $count
}
proc route_all {} {
  clear_route_markers
  global_route -congestion_report_file $::env(REPORT_DIR)/5_1_grt.congestion.rpt -congestion_iterations 100 -verbose
  return [overflow_count]
}

# Route globally on M2 to M7
# A route seed, where the settings give one, draws the router's net order anew.
if {[info exists route_seed]} {
  set_global_routing_random -seed $route_seed
  puts "grt: route seed $route_seed"
}
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_all

# Time the global routes
estimate_parasitics -global_routing
report_mode_slacks 5_1_grt_before_repair

# Repair what the routes cost
clear_route_markers
global_route -start_incremental
repair_modes
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_grt.congestion.rpt

# Route every net again if the repaired nets overflowed
# The incremental route moves only the nets that the repair touched.
if {[overflow_count]} {
  route_all
}

# Report, and stop on overflow or unless timing is close enough for
# detailed routing
global_connect
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
set slacks [report_mode_slacks 5_1_grt]
report_top_clocks 5_1_grt
report_cell_mix 5_1_grt
report_design_area
set misses {}
set overflow [overflow_count]
if {$overflow} {
  lappend misses "$overflow places of overflow"
}
dict for {mode corners} $slacks {
  dict for {corner kinds} $corners {
    if {[dict get $kinds setup] < $route_setup_floor} {
      lappend misses "setup slack [dict get $kinds setup] in $mode at $corner is below $route_setup_floor"
    }
    if {[dict get $kinds hold] < $route_hold_floor} {
      lappend misses "hold slack [dict get $kinds hold] in $mode at $corner is below $route_hold_floor"
    }
  }
}

# Keep a database that misses the floors under a name of its own, so that
# make does not take it for the stage's result
if {[llength $misses]} {
  save_stage 5_1_grt_missed
  error "grt: [join $misses {, }]"
}
write_guides $::env(BUILD_DIR)/5_1_grt.guide
save_stage 5_1_grt
