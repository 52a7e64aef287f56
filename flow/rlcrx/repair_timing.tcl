# Top level timing repair

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/estimates.tcl

# Repair setup and legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing at the slow corner, macro paths and cells
estimate_parasitics -placement
report_stage_timing 3_4_place
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/3_4_place.endpoints.rpt
set macros [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
report_checks -path_delay max -from [get_cells $macros] -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/3_4_place.macro_out.rpt
report_checks -path_delay max -to [get_cells $macros] -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/3_4_place.macro_in.rpt
report_cell_mix 3_4_place
report_design_area
save_stage 3_4_place def
