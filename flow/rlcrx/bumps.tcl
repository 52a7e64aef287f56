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

# Stop if a segment end of a bank's supply pin lies under an M8 strap of its net
# The bank's abstract gives each M5 supply strap as abutting segments. Where
# two segments meet under an M8 strap of their net, the power grid stage
# would cut the via stack there in two.
set m8 [[ord::get_db_tech] findLayer M8]
set clearance [dbu 0.1]
set ends_checked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rlcrx_bank"} continue
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M5"} continue
        set rect [$geometry getBox]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m8} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set lows {}
    foreach box $boxes {
      dict set lows "[lindex $box 0] [lindex $box 1]" 1
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {![dict exists $lows "$x0 $y1"]} continue
      incr ends_checked
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 <= $x1 && $sx1 >= $x0 && $y1 > $sy0 - $clearance && $y1 < $sy1 + $clearance} {
          error [format "bumps: a segment end of %s's %s pin at (%.3f, %.3f) lies under an M8 strap of its net" \
            [$inst getName] [$net getName] [microns $x0] [microns $y1]]
        }
      }
    }
  }
}
if {!$ends_checked} {
  error "bumps: the banks' supply pins have no segment ends"
}
puts "bumps: $ends_checked segment ends of the banks' supply pins lie clear of the M8 straps of their nets"

# Write the table for the sign-off configuration
set path $::env(BUILD_DIR)/bump_sources.toml
set channel [open $path w]
puts $channel [join $lines \n]
close $channel
puts "bumps: feed points in $path"
