# Top level repair of the routed design
# Setup and hold are timed on extracted wires in every mode at both corners.
# A mode with a miss is repaired on the routed database: each round sizes and
# buffers, routes the touched nets again in detail and extracts once more,
# and a round that ends worse is taken back. A routed design without misses
# is saved unchanged.

set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/backend_settings.tcl
source $::env(LEVEL_DIR)/backend_procs.tcl

set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_args -for_timing
set slacks [report_mode_slacks 5_3_eco_before]

# Repair each mode that misses, the functional mode last so that it stays
# loaded. The hold margin is held as clock uncertainty, as in the repairs
# before routing.
set func $::env(SDC_FILE)
set repaired {}
foreach mode {shift mbist func} {
  set miss 0
  dict for {corner kinds} [dict get $slacks $mode] {
    if {[dict get $kinds setup] < $eco_setup_floor || [dict get $kinds hold] < $eco_hold_floor} {
      set miss 1
    }
  }
  if {!$miss} continue
  read_sdc [string map [list _func.sdc _$mode.sdc] $func]
  puts "eco: repairing $mode"
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_hold_margin}] [all_clocks]
  repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin \
    -extract_args $extract_args -hold_args [list -hold_margin $repair_hold_margin] \
    -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  lappend repaired $mode
}
read_sdc $func
puts "eco: modes repaired: [expr {[llength $repaired] ? $repaired : {none}}]"

# Save, then time the extracted wires again
# Extraction drops the router's patches from the loaded design, so a design
# that needed no repair is saved as the routed database itself.
if {![llength $repaired]} {
  file copy -force $::env(INPUT) $::env(BUILD_DIR)/5_3_eco.odb
  puts "saved: $::env(BUILD_DIR)/5_3_eco.odb, a copy of the routed database"
} else {
  global_connect
  save_stage 5_3_eco
  extract_parasitics {*}$extract_args -for_timing
}
report_stage_timing 5_3_eco
report_mode_slacks 5_3_eco
report_top_clocks 5_3_eco
report_cell_mix 5_3_eco
