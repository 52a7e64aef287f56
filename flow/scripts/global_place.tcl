# Global placement stage

source $::env(FLOW_DIR)/scripts/setup.tcl

# Buffer the ports
buffer_ports -inputs -outputs

# Place for wire length and timing
# Keep the netlist as it stands, so that the netlist of the scan stitch
# differs from synthesis only by scan and port buffers and proves quickly.
# Timing repair comes with detailed placement.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# Report
estimate_parasitics -placement
report_stage_timing 3_1_gpl
report_design_area
save_stage 3_1_gpl
