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
