# Bump lattice of the top

# Centre the lattice on the die
# Bumps take every other point of a 25 um lattice, VDD where both indexes are
# even and VSS where both are odd, so each rail has a bump every 50 um.
set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set lattice [expr {$bump_pitch / 2}]
set bump_columns [expr {int(floor(($die_width - $bump_size) / $lattice)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_size) / $lattice)) + 1}]
set bump_x0 [snap_down [expr {($die_width - ($bump_columns - 1) * $lattice) / 2}] 0.08]
set bump_y0 [snap_down [expr {($die_height - ($bump_rows - 1) * $lattice) / 2}] 0.08]

# Put the mesh straps under the bumps
# A VDD strap runs through the first bump column and row. Straps repeat at a
# pitch that divides the lattice, VSS half a pitch after VDD, so every bump
# sits on a strap of its own net. The offset is the centre of the first VDD
# strap.
proc strap_offset {first_centre pitch width} {
  set offset [expr {fmod($first_centre, $pitch) - $width / 2}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}
set m9_offset [strap_offset $bump_x0 $mesh_pitch $mesh_width]
set m8_offset [strap_offset $bump_y0 $mesh_pitch $mesh_width]

# Count the M8 straps of a net that a macro grid reaches with stacks
# The power grid stage stacks a macro's M5 stripes onto an M8 strap only
# where the strap crosses the macro itself, and the strap must lie within
# the macro's grid area, its halo included. Each counted strap overlaps the
# macro from y0 to y1 by at least 0.6 um, room for five rows of cuts.
proc m8_straps_crossing {net y0 y1 halo} {
  global m8_offset mesh_pitch mesh_width
  set centre [expr {$net eq "VDD" ? $m8_offset : $m8_offset + $mesh_pitch / 2}]
  set count 0
  for {set k [expr {int(floor(($y0 - $halo - $centre) / $mesh_pitch))}]} {$centre + $k * $mesh_pitch - $mesh_width / 2 <= $y1 + $halo} {incr k} {
    set low [expr {$centre + $k * $mesh_pitch - $mesh_width / 2}]
    set high [expr {$low + $mesh_width}]
    if {$low >= $y0 - $halo && $high <= $y1 + $halo && min($high, $y1) - max($low, $y0) >= 0.6} {
      incr count
    }
  }
  return $count
}
