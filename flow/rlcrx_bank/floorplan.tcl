# Reassembly bank floorplan

# Find the macros of the column, north to south
set macro_area 0.0
set column_height 0.0
foreach role $macro_roles {
  set macro($role) [find_macro $macro_master($role) $macro_pattern($role)]
  set master [$macro($role) getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set macro_area [expr {$macro_area + $width * $height}]
  set column_height [expr {$column_height + $height}]
  puts "floorplan: $role is [$macro($role) getName]"
}
set column_height [expr {$column_height + ([llength $macro_roles] - 1) * $macro_gap}]

# Size the core for the routed cells and the macros
# The height is the macro column's, so the core grows in width only. The
# width takes the nearest site, which keeps the routed utilization within
# half a site of its target; rounding up always fell short of it, and by one
# site cost the die its area limit.
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set cell_area [cell_area_with_scan $scan_twins]
set routed_area [expr {$cell_area * $cell_growth}]
set core_height [snap_up [expr {$column_height + 2 * $macro_halo}] $row_height]
set core_width [expr {round(($routed_area + $macro_area) / $core_utilization / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, %.0f um2 when routed, macros %.0f um2" $cell_area $routed_area $macro_area]
puts [format "floorplan: core %.3f x %.2f um, %.0f%% when routed, %.1f%% now" $core_width $core_height \
  [expr {100 * $core_utilization}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Stack the macros against the west edge, pins facing the spine
# Bottoms are put on the M4 pitch, so that the macro pins meet routing tracks.
set x $core_margin
set top [expr {$core_margin + $core_height - $macro_halo}]
foreach role $macro_roles {
  set height [microns [[$macro($role) getMaster] getHeight]]
  set y [snap_down [expr {$top - $height}] 0.048]
  place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation MY
  set box [$macro($role) getBBox]
  set low($role) [microns [$box yMin]]
  set high($role) [microns [$box yMax]]
  puts [format "floorplan: %s at x %.3f, y %.3f to %.3f, MY" $role [microns [$box xMin]] $low($role) $high($role)]
  set top [expr {$low($role) - $macro_gap}]
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put every port on the spine edge, each interface beside the logic it feeds
# Segment input and the RX_Next broadcast go to issue and the tag check,
# delivery, drop, verdict and hole reports leave from M2 beside the
# intervals, gap reads sit by the interval macros and scanner traffic by the
# bitmap. Clock, reset and test pins take the middle of the edge.
set middle_high [expr {$low(int_hi) + 12}]
set middle_low [expr {$high(int_lo) - 12}]
set grouped {}
lappend grouped {*}[pin_group segment {seg_* rxn_* reest_*} right $low(tag) $high(tag)]
lappend grouped {*}[pin_group delivery {dlv_* drop_* hole_* verdict_* sweep_busy} right [expr {($low(int_hi) + $high(int_hi)) / 2}] [expr {$high(int_hi) - 2}]]
lappend grouped {*}[pin_group control {clk rst_n test_mode scan_en mbist_* scan_in* scan_out* bank_id*} right $middle_low $middle_high]
lappend grouped {*}[pin_group gap {gap_*} right $low(int_lo) [expr {$middle_low - 2}]]
lappend grouped {*}[pin_group scanner {bmp_*} right $low(bitmap) $high(bitmap)]
require_grouped_ports $grouped
place_pins -hor_layers $pin_layer -ver_layers $pin_cross_layer -corner_avoidance 1
