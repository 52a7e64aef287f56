# Floorplan stage

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/floorplan_helpers.tcl
report_cell_mix 1_synth
source $::env(LEVEL_DIR)/floorplan.tcl

# Report and save
report_design_area
save_stage 2_1_floorplan
