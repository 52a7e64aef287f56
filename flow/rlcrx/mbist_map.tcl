# Top level MBIST map

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/floorplan_helpers.tcl
source $::env(LEVEL_DIR)/backend_settings.tcl
set block [ord::get_db_block]

# Read the bank's own map
set file [open $::env(BANK_MBIST_MAP)]
set bank_controller ""
set bank_memories {}
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    controller { set bank_controller [lrange $line 1 end] }
    memory { lappend bank_memories [lrange $line 1 end] }
  }
}
close $file
if {$bank_controller eq "" || [llength $bank_memories] != 4} {
  error "mbist: the bank map $::env(BANK_MBIST_MAP) lacks its controller or its four memories"
}

# Move a point of a bank's own layout into the top by the bank's place
proc bank_point {bank x y} {
  set master [$bank getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  lassign [$bank getLocation] origin_x origin_y
  set origin_x [microns $origin_x]
  set origin_y [microns $origin_y]
  switch -- [$bank getOrient] {
    R0 { list [expr {$origin_x + $x}] [expr {$origin_y + $y}] }
    MY { list [expr {$origin_x + $width - $x}] [expr {$origin_y + $y}] }
    MX { list [expr {$origin_x + $x}] [expr {$origin_y + $height - $y}] }
    R180 { list [expr {$origin_x + $width - $x}] [expr {$origin_y + $height - $y}] }
    default { error "mbist: [$bank getName] stands [$bank getOrient]" }
  }
}

# Read a macro's width from its kit abstract, which the top does not load
proc macro_width {cell} {
  set file [open $::platform_dir/lef/$cell.lef]
  set text [read $file]
  close $file
  if {![regexp {SIZE\s+([0-9.]+)\s+BY} $text -> width]} {
    error "mbist: no size in the abstract of $cell"
  }
  return $width
}

# Mirror an orientation about the y axis
proc mirrored {orient} {
  dict get {R0 MY MY R0 MX R180 R180 MX} $orient
}

# Write each bank's controller and memories, then the register files
# Each memory line gives the fail bit, the role, the wrapper that holds the
# collar, the wrapper's module, the macro instance and cell, the macro's
# lower left corner in um and its orientation, all in the top. A bank's
# macro corner is the corner of its mirrored outline where the bank stands MY.
set path $::env(BUILD_DIR)/mbist_map.txt
set map [open $path w]
puts $map "# MBIST map of $design_top"
puts $map "# memory BIT ROLE WRAPPER MODULE MACRO CELL X Y ORIENT"
puts $map "design $design_top"
set bit 0
for {set number 0} {$number < $bank_count} {incr number} {
  set bank [$block findInst u_bank$number]
  if {$bank eq "NULL" || [[$bank getMaster] getName] ne "rlcrx_bank"} {
    error "mbist: no bank u_bank$number in the layout"
  }
  lassign $bank_controller controller module registers
  puts $map "controller u_bank$number/$controller $module $registers"
  foreach memory $bank_memories {
    lassign $memory bank_bit role wrapper module macro cell x y orient
    set macro_width [macro_width $cell]
    lassign [bank_point $bank $x $y] top_x top_y
    set top_orient $orient
    if {[$bank getOrient] eq "MY"} {
      set top_x [expr {$top_x - $macro_width}]
      set top_orient [mirrored $orient]
    }
    puts $map [format "memory %d %s u_bank%d/%s %s u_bank%d/%s %s %.3f %.3f %s" [expr {$number * 4 + $bank_bit}] \
      $role $number $wrapper $module $number $macro $cell $top_x $top_y $top_orient]
    incr bit
  }
  puts "mbist: u_bank$number, bits [expr {$number * 4}] to [expr {$number * 4 + 3}]"
}

# Count the sequencer's registers
set controller_flops 0
foreach inst [$block getInsts] {
  if {[string match "$regfile_controller/*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    incr controller_flops
  }
}
if {$controller_flops == 0} {
  error "mbist: no register of $regfile_controller in the layout"
}
puts $map "controller $regfile_controller $regfile_controller_module $controller_flops"
foreach wrapper $regfile_wrappers {
  set macro [find_macro fakeregfile_32x46 $wrapper.*]
  lassign [$macro getLocation] x y
  puts $map [format "memory %d %s %s rf_1r1w_32x46 %s fakeregfile_32x46 %.3f %.3f %s" $bit \
    [file tail $wrapper] $wrapper [$macro getName] [microns $x] [microns $y] [$macro getOrient]]
  puts "mbist: bit $bit, [$macro getName] in $wrapper"
  incr bit
}
close $map
if {$bit != 34} {
  error "mbist: $bit memories mapped, expected 34"
}
puts "mbist: wrote $path, $bit memories under [expr {$bank_count + 1}] controllers"
