# Top level timing repair

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/estimates.tcl
source $::env(LAYOUT_HOOKS)

# Repair setup in passes until one gains too little
# A single repair can judge the target out of reach and take all its changes
# back, while a second pass on the same placement goes on from where the first
# stopped. A pass that loses slack is taken back, and the loop ends there.
estimate_parasitics -placement
set worst [sta::worst_slack -max]
puts [format "repair: before, worst slack %.1f ps" $worst]
for {set pass 1} {$pass <= $repair_passes && $worst < $repair_setup_margin} {incr pass} {
  layout_trial_begin
  repair_timing -setup -setup_margin $repair_setup_margin
  detailed_placement
  estimate_parasitics -placement
  set slack [sta::worst_slack -max]
  puts [format "repair: pass %d, worst slack %.1f ps, total %.1f ps" $pass $slack [sta::total_negative_slack -max]]
  if {$slack < $worst} {
    layout_trial_undo
    puts "repair: pass $pass lost slack and is taken back"
    break
  }
  layout_trial_keep
  set gain [expr {$slack - $worst}]
  set worst $slack
  if {$gain < $repair_least_gain} {
    break
  }
}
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
