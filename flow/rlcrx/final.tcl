# Top level final stage

set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/backend_settings.tcl
source $::env(LEVEL_DIR)/backend_procs.tcl
set block [ord::get_db_block]

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check that every flop and latch of the chain map stands as mapped
set map [open $::env(BUILD_DIR)/scan_chains.map]
set mapped 0
foreach line [split [read $map] \n] {
  if {[lindex $line 0] ni {flop lockup}} continue
  lassign $line kind name cell
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "final: chain map $kind $name is not a $cell in the layout"
  }
  incr mapped
}
close $map
puts "final: $mapped flops and latches of the chain map found as mapped"

# Save the database, the DEF and the netlist before extraction
set path $::env(BUILD_DIR)/final
write_db $path.odb
write_def $path.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $path.v
puts "saved: $path.odb, .def and .v"

# Time the extracted wires in every mode
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage_timing 6_final
report_mode_slacks 6_final
report_clock_skew -digits 1 > $::env(REPORT_DIR)/6_final.skew.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORT_DIR)/6_final.skew.rpt
report_top_clocks 6_final
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
report_checks -path_delay max -from [get_cells $macros] -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/6_final.macro_out.rpt
report_checks -path_delay max -to [get_cells $macros] -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/6_final.macro_in.rpt
report_cell_mix 6_final
report_design_area
