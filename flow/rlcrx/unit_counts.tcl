# Cells and flops of each spine unit

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/floorplan_helpers.tcl

# Count cells, area and flops under each instance of the top
# Clock gates hold a latch, so they count as cells but not as flops.
set cells [dict create]
set flops [dict create]
set area [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set path [$inst getName]
  set unit [expr {[string first / $path] < 0 ? "top" : [lindex [split $path /] 0]}]
  dict incr cells $unit
  dict incr flops $unit [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + $size}]
}

# Write the table, largest unit first
set lines [list [format "%-16s %8s %8s %10s" unit cells flops "area um2"]]
set order [lsort -integer -decreasing -index 0 [lmap unit [dict keys $cells] { list [dict get $cells $unit] $unit }]]
set total {0 0 0.0}
foreach entry $order {
  set unit [lindex $entry 1]
  set row [list [dict get $cells $unit] [dict get $flops $unit] [dict get $area $unit]]
  lappend lines [format "%-16s %8d %8d %10.1f" $unit {*}$row]
  set total [lmap sum $total value $row { expr {$sum + $value} }]
}
lappend lines [format "%-16s %8d %8d %10.1f" spine {*}$total]
set path $::env(REPORT_DIR)/unit_counts.rpt
set channel [open $path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "unit_counts: table in $path"
