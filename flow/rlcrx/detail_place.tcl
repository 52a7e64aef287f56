# Top level detailed placement

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/estimates.tcl

# Buffer long nets and the test controls
# Repair leaves nets under case analysis unbuffered, and scan_en reaches every
# flop, so the test inputs are freed for the repair and held again after it.
set test_ports [get_ports [list $scan_enable_port test_mode]]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# Legalize
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_stage_timing 3_3_dpl
report_design_area
save_stage 3_3_dpl
