# Top level floorplan

# Read the bank and site sizes
set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster rlcrx_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Size the die from four rows of two banks and the spine
# The row pitch is a multiple of both the row height and the M4 pitch (2.16 um),
# so that every bank sits on the same tracks and rows.
set column_width [snap_up $bank_width $site_width]
set row_pitch [snap_down [expr {$bank_height + $channel_height}] 2.16]
set spine_low $column_width
set spine_high [expr {$spine_low + [snap_up $spine_width $site_width]}]
set die_width [expr {$spine_high + $column_width}]
set die_height [expr {3 * $row_pitch + [snap_up $bank_height $row_height]}]
puts [format "floorplan: bank %.3f x %.3f um, channels %.3f um, die %.3f x %.3f um, spine x %.3f to %.3f" \
  $bank_width $bank_height [expr {$row_pitch - $bank_height}] $die_width $die_height $spine_low $spine_high]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Place bank b in row b/2 from the south, west for even b and east for odd b
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rlcrx_bank"} continue
  if {![regexp {(\d+)$} [$inst getName] -> number]} {
    error "floorplan: bank [$inst getName] has no number"
  }
  dict set banks $number $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected banks 0 to 7, found [lsort [dict keys $banks]]"
}
dict for {number inst} $banks {
  set row [expr {$number / 2}]
  set y [expr {$row * $row_pitch}]
  if {$number % 2 == 0} {
    set x 0
    set orientation R0
  } else {
    set x [expr {$die_width - $bank_width}]
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s row %d at %.3f %.3f to %.3f %.3f, %s" [$inst getName] $row \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $orientation]
}

# Find the channel between rows 1 and 2, at the middle of the die
set channel_low [microns [[[dict get $banks 2] getBBox] yMax]]
set channel_high [microns [[[dict get $banks 4] getBBox] yMin]]

# Place the scanner's register files at the middle of the spine, one on each side
# of the channel, with their pins facing west
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    set inst
  }]]
if {[llength $regfiles] != 2} {
  error "floorplan: expected two register files, found [llength $regfiles]"
}
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set x [snap_down [expr {($spine_low + $spine_high - $regfile_width) / 2}] $site_width]
set y_high [snap_up [expr {$channel_high + $regfile_gap}] 0.048]
set y_low [snap_down [expr {$channel_low - $regfile_gap - $regfile_height}] 0.048]

# Move each register file the least distance that lets two M8 straps of
# each supply net cross it, so that its M5 stripes reach the mesh through
# two rows of stacks a net. A move toward the channel comes first at equal
# distance: the middle fence's south edge, below the south file, is where
# global routes crowd.
source $::env(LEVEL_DIR)/bump_lattice.tcl
proc regfile_straps {y} {
  global regfile_height macro_halo
  set high [expr {$y + $regfile_height}]
  return [expr {min([m8_straps_crossing VDD $y $high $macro_halo], [m8_straps_crossing VSS $y $high $macro_halo])}]
}
foreach side {high low} toward {-0.048 0.048} {
  set start [set y_$side]
  set y $start
  set moves 0
  while {[regfile_straps $y] < 2} {
    if {[incr moves] > 100} {
      error "floorplan: no place within 4.8 um gives the $side register file two M8 straps a net"
    }
    foreach step [list $toward [expr {-$toward}]] {
      set y [expr {$start + $moves * $step}]
      if {[regfile_straps $y] >= 2} break
    }
  }
  puts [format "floorplan: %s register file moved %+.3f um for two M8 straps a net" $side [expr {$y - $start}]]
  set y_$side $y
}

foreach inst $regfiles y [list $y_high $y_low] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f, R0" [$inst getName] $x $y]
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put the pins on the edges of the data flow
# Lanes and the through bus enter at the south end of the spine, deliveries,
# STATUS and the through bus leave at its north end. AXI, clocks, resets and
# test enter from the west through the channel between rows 1 and 2.
set grouped {}
lappend grouped {*}[pin_group south {mac_* thru_in*} bottom $spine_low $spine_high]
lappend grouped {*}[pin_group north {pdcp_* ul_* thru_out*} top $spine_low $spine_high]
lappend grouped {*}[pin_group west {s_axi_* clk axi_clk rst_n axi_rst_n test_mode scan_en mbist_mode scan_in* scan_out*} \
  left $channel_low $channel_high]
require_grouped_ports $grouped
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1
