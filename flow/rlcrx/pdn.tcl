# Top level power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the bump lattice and the mesh straps under the bumps
source $::env(FLOW_DIR)/scripts/floorplan_helpers.tcl
source $::env(LEVEL_DIR)/bump_lattice.tcl

# Keep the M5 straps clear of the M5 pins
# The straps otherwise run to the die edge and short the pins at the south and
# north edges. The keep-outs are removed again in the fence stage, so that the
# router can reach the pins.
set pin_clearance 0.2
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      odb::dbObstruction_create $block [$box getTechLayer] \
        [expr {[$box xMin] - [dbu $pin_clearance]}] [expr {[$box yMin] - [dbu $pin_clearance]}] \
        [expr {[$box xMax] + [dbu $pin_clearance]}] [expr {[$box yMax] + [dbu $pin_clearance]}]
    }
  }
}

# Centre the M5 straps of both nets over the register files, whose M4 bars
# they join
set regfile_centres [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? [microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]] : [continue]}
}]]
if {[llength $regfile_centres] != 1} {
  error "pdn: the register files stand at x $regfile_centres, not in one column"
}
set m5_offset [strap_offset [lindex $regfile_centres 0] $m5_pitch [expr {2 * $m5_width + $m5_spacing}]]
puts "pdn: M5 straps of each net every $m5_pitch um from x $m5_offset"

# Build rails on M1 and M2, straps on M5 in the spine and the mesh on M8 and M9
# The M5 straps stop at the banks, whose own M5 straps the mesh reaches by
# stacked vias. Vias up to M8 and M9 get wider cut pitches, because the
# default arrays break the kit's via spacing there. The stacks from M5 to
# M8 keep five rows of cuts: a full array leaves M6 pads 1.536 um tall, over
# the 0.64 um maximum width of M6 (rule M6.W.2), and five rows leave
# 0.51 um. Each row lowers a stack's resistance; with two rows a stack had
# 14.1 ohm, with five 5.6 (runs/r18_top_ir_trial.rst).
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M5 straps to the M8 mesh
define_pdn_grid -name banks -macro -cells rlcrx_bank -voltage_domains CORE
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.114 -max_rows 5

# Feed the register files through M5 stripes across their M4 bars
# Each file draws 8.2 mA at sign-off's power. The spine's M5 straps cross
# its eleven bars of each net once, so M5 stripes of 0.408 um, VDD and VSS
# 0.6 um apart, cross them every 1.2 um and reach the M8 mesh through
# stacks of five rows and four columns. The stripes and their stacks take
# the place of the spine's M5 straps over each file and its halo. The
# floorplan puts each file where two M8 straps of each net cross it.
define_pdn_grid -name regfiles -macro -cells fakeregfile_32x46 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_stripe_width -spacing $regfile_stripe_spacing \
  -pitch $regfile_stripe_pitch -offset $regfile_stripe_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch 0.114 -max_rows 5

# Give M8 and M9 the extraction rules' resistance, which the kit's LEF lacks
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
