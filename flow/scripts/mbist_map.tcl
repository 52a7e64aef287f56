# MBIST map

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/floorplan_helpers.tcl
set block [ord::get_db_block]

# Count the controller's registers
set controller_flops 0
foreach inst [$block getInsts] {
  if {[string match "$mbist_controller.*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    incr controller_flops
  }
}
if {$controller_flops == 0} {
  error "mbist: no register of $mbist_controller in the layout"
}

# Write the controller, then one line a macro in the order of its fail bit
# Each memory line gives the fail bit, the role, the wrapper that holds the
# collar, the wrapper's module, the macro instance and cell, the macro's
# lower left corner in um and its orientation.
set path $::env(BUILD_DIR)/mbist_map.txt
set map [open $path w]
puts $map "# MBIST map of $design_top"
puts $map "# memory BIT ROLE WRAPPER MODULE MACRO CELL X Y ORIENT"
puts $map "design $design_top"
puts $map "controller $mbist_controller bank_mbist $controller_flops"
set bit 0
foreach role $mbist_order {
  set macro [find_macro $macro_master($role) $macro_wrapper($role).*]
  set cell [[$macro getMaster] getName]
  set module [string map {fakeram_ sram_sp_} $cell]
  lassign [$macro getLocation] x y
  puts $map [format "memory %d %s %s %s %s %s %.3f %.3f %s" $bit $role $macro_wrapper($role) $module \
    [$macro getName] $cell [microns $x] [microns $y] [$macro getOrient]]
  puts "mbist: bit $bit, $role, [$macro getName] in $macro_wrapper($role)"
  incr bit
}
close $map
puts "mbist: wrote $path, controller with $controller_flops registers"
