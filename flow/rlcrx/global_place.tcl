# Top level global placement

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/estimates.tcl

# Buffer the ports
buffer_ports -inputs -outputs

# Place for wire length and timing
global_placement -timing_driven -routability_driven -density $place_density

# Report and save
estimate_parasitics -placement
report_stage_timing 3_1_gpl
report_design_area
save_stage 3_1_gpl
