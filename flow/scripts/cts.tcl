# Clock tree stage

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/floorplan_helpers.tcl
source $::env(FLOW_DIR)/scripts/repair.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked well
# before the registers. They are hung on the register tree once it stands.
set macro_clock_pins {}
foreach role $macro_roles {
  set iterm [[find_macro $macro_master($role) $macro_pattern($role)] findITerm clk]
  lappend macro_clock_pins $iterm
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the clock"

# Build the tree of RVT buffers
unset_dont_use $clock_buffers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_sink_slew $clock_sink_slew -max_skew $clock_max_skew

# Find the leaf nets that reach the clock port through buffers alone
proc ungated_leaf_nets {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_buffers} continue
    set output [[$inst findITerm Y] getNet]
    set registers 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$registers == 0} continue
    set net [[$inst findITerm A] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength [$net getBTerms]]} {
      lappend leaves [list $inst $output]
    }
  }
  return $leaves
}

# Hang each SRAM beside the nearest leaf buffer of the ungated tree
# Each SRAM gets a clock buffer of its own on the leaf buffer's input net,
# so that its clock comes at the registers' time and the leaf's registers
# keep their load.
set leaves [ungated_leaf_nets]
puts "cts: [llength $leaves] ungated leaf nets"
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net for [[$iterm getInst] getName]"
  }
  set leaf [lindex $best 0]
  set macro [[$iterm getInst] getName]
  $iterm connect [[$leaf findITerm A] getNet]
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $macro/clk] \
    -buffer_name clkbuf_macro -net_name clk_macro -location [list [expr {[microns $x] + 2 * $macro_halo}] [microns $y]]
  puts [format "cts: %s clocked beside %s, %.1f um away" $macro [$leaf getName] [microns $best_distance]]
}
set_dont_use $place_dont_use

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_corner_slacks 4_1_cts_before_repair

# Repair setup and hold at both corners
repair_modes

# Legalize
detailed_placement
check_placement -verbose

# Report the tree, timing and cells
global_connect
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORT_DIR)/4_1_cts.skew.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORT_DIR)/4_1_cts.skew.rpt
report_register_clocks 4_1_cts
report_stage_timing 4_1_cts
report_corner_slacks 4_1_cts
report_cell_mix 4_1_cts
report_design_area
save_stage 4_1_cts def
