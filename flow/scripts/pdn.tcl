# Power grid stage

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/pdn.tcl
pdngen

# Check that every shape of both supplies is joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_3_pdn
