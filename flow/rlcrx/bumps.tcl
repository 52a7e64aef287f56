# Bump feed points of the top

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/floorplan_helpers.tcl
source $::env(LEVEL_DIR)/bump_lattice.tcl

# Find whether a point lies on a strap of a net
proc on_strap {net layer x y} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Feed each bump's strap at three points across its pad
set points {VDD {} VSS {}}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    if {($column + $row) % 2} continue
    set x [expr {$bump_x0 + $column * $lattice}]
    set y [expr {$bump_y0 + $row * $lattice}]
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    foreach dy [list [expr {1 - $bump_size / 2}] 0 [expr {$bump_size / 2 - 1}]] {
      dict lappend points $net [list $x [expr {$y + $dy}]]
    }
  }
}

# Stop if a point misses the M9 straps of its net
set m9 [[ord::get_db_tech] findLayer M9]
set lines [list "# Bump feed points of the top level on M9, in um" {[power]}]
dict for {net list} $points {
  set missed 0
  foreach point $list {
    if {![on_strap $net $m9 {*}$point]} {
      puts "bumps: $net point $point is off the M9 straps"
      incr missed
    }
  }
  if {$missed} {
    error "bumps: $missed $net feed points are off the M9 straps"
  }
  set entries [lmap point $list { format {["M9", %.3f, %.3f]} {*}$point }]
  lappend lines "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
  puts "bumps: [expr {[llength $list] / 3}] $net bumps, [llength $list] feed points"
}

# Write the table for the sign-off configuration
set path $::env(BUILD_DIR)/bump_sources.toml
set channel [open $path w]
puts $channel [join $lines \n]
close $channel
puts "bumps: feed points in $path"
