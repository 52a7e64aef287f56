# Top level global placement

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/estimates.tcl

# Buffer the ports, and keep each port on its own buffer
# Timing repair would otherwise move logic onto the port nets or take the
# buffers out again, and sign-off wants one buffer between each data port and
# the logic. The clock ports are left to the tree, and the scan input ports,
# which have no net yet, get their buffers at the stitch.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "gpl: $held port nets held on their buffers"

# Place for wire length and timing
# The fences hold the units to their ends of the spine. Cells outside a fence
# cannot enter it, so buffers that the placement's own repair adds pile up at
# the fence edges, where the global routes then overflowed. This placement
# keeps the netlist, and the fences are taken away once it ends, so that later
# repairs put their buffers where their nets run.
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $place_route_target -keep_resize_below_overflow 0 \
  -random_seed $place_seed
set block [ord::get_db_block]
set regions [$block getRegions]
foreach region $regions {
  odb::dbRegion_destroy $region
}
puts "gpl: [llength $regions] fences taken away"

# Make partial blockages whole for the later stages
set partial [lmap blockage [$block getBlockages] {
  expr {[$blockage getMaxDensity] > 0 ? $blockage : [continue]}
}]
foreach blockage $partial {
  $blockage setMaxDensity 0
}
puts "gpl: [llength $partial] partial blockages made whole"

# Report and save
estimate_parasitics -placement
report_stage_timing 3_1_gpl
report_design_area
save_stage 3_1_gpl
