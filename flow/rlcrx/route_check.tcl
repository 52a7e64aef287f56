# Global route check of the placed top

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/estimates.tcl

# Time the placement estimate, for comparison with the routes
estimate_parasitics -placement
puts "route_check: placement estimate"
report_worst_slack -max -digits 1
report_tns -digits 1

# Route globally, stopping on any overflow
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_check_adjustment
global_route -congestion_report_file $::env(REPORT_DIR)/3_5_grt.congestion.rpt -verbose

# Time the global routes
estimate_parasitics -global_routing
puts "route_check: global routes"
report_stage_timing 3_5_grt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/3_5_grt.endpoints.rpt

# Measure the layers of the wires on the worst paths
# Each net's guides are summed by layer, counting a guide by its longer side.
set block [ord::get_db_block]
set on_paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $route_check_paths -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      dict set on_paths [get_full_name $net] 1
    }
  }
}
set lengths [dict create]
set long_lengths [dict create]
foreach name [dict keys $on_paths] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set by_layer [dict create]
  set total 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
    set layer [[$guide getLayer] getName]
    dict set by_layer $layer [expr {([dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0) + $length}]
    set total [expr {$total + $length}]
  }
  dict for {layer length} $by_layer {
    dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
    if {$total >= $route_check_long} {
      dict set long_lengths $layer [expr {([dict exists $long_lengths $layer] ? [dict get $long_lengths $layer] : 0.0) + $length}]
    }
  }
}
set report [open $::env(REPORT_DIR)/3_5_grt.layers.rpt w]
foreach {title table} [list "nets on the worst paths" $lengths "of these, nets of $route_check_long um and more" $long_lengths] {
  set sum [tcl::mathop::+ 0.0 {*}[dict values $table]]
  if {$sum == 0} {
    error "route_check: no guides on the worst paths ($title)"
  }
  foreach line [list "$title: [format %.0f $sum] um" {*}[lmap layer [lsort [dict keys $table]] {
      format "  %-4s %8.0f um %5.1f %%" $layer [dict get $table $layer] [expr {100.0 * [dict get $table $layer] / $sum}] }]] {
    puts "route_check: $line"
    puts $report $line
  }
}
close $report
