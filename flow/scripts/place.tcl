# Detailed placement stage

source $::env(FLOW_DIR)/scripts/setup.tcl

# Buffer the test controls as well
# Repair leaves nets under case analysis unbuffered, and scan_en reaches
# every flop, so the two test inputs are freed for the repair and held
# again after it.
set test_ports [get_ports [list $scan_enable_port test_mode]]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# Legalize, repair setup and legalize again
detailed_placement
estimate_parasitics -placement
report_stage_timing 3_3_before_repair
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing, macro paths and cells
global_connect
estimate_parasitics -placement
report_stage_timing 3_3_place
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/3_3_place.endpoints.rpt
set macros [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
report_checks -path_delay max -from [get_cells $macros] -group_path_count 10 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/3_3_place.macro_out.rpt
report_checks -path_delay max -to [get_cells $macros] -group_path_count 10 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/3_3_place.macro_in.rpt
report_cell_mix 3_3_place
report_design_area
save_stage 3_3_place def
