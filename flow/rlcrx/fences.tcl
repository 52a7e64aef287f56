# Spine fences

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/floorplan_helpers.tcl
set block [ord::get_db_block]

# Remove the power grid's keep-outs around the M5 pins
set keepouts [lmap obstruction [$block getObstructions] {
  expr {[[[$obstruction getBBox] getTechLayer] getName] eq "M5" ? $obstruction : [continue]}
}]
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
puts "fences: [llength $keepouts] M5 keep-outs of the power grid removed"

# Find the spine between the bank columns and the channel between rows 1 and 2
set spine_low 0
set spine_high [microns [[$block getDieArea] xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rlcrx_bank"} continue
  set box [$inst getBBox]
  switch -- [$inst getName] {
    u_bank2 { set channel_low [microns [$box yMax]] }
    u_bank4 { set channel_high [microns [$box yMin]] }
  }
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [microns [$box xMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [microns [$box xMin]])}]
  }
}
set die_height [microns [[$block getDieArea] yMax]]
set middle [expr {($channel_low + $channel_high) / 2}]

# Fence each spine unit to its end of the spine
# Units that serve one end keep all their cells there. The crossbar and the
# through bus fence only their registers. The crossbar's credits and priorities
# stay beside the lanes, where the grant is made, and its lane registers and
# their gates go to the middle. These registers feed all eight banks, which span
# the die, while the lanes' side has slack, so the middle halves their longest
# path to a bank to about 500 um. The delivery arbiter stays at the north end
# with its PDCP ports, because its grant waits for pdcp_ready, a late input at
# that edge. The top's own registers (reset and mode pipelines) go to the
# middle, where the west pins enter. Other cells, and the buffers of later
# repairs, may use the fenced area too.
set fences {
  south  {u_lane_in* u_seg_xbar/credit* u_seg_xbar/priority* u_seg_xbar/xbar_idle* u_thru_pipe/*stage0*}
  middle {u_win_scan u_mbist_seq u_csr u_axi_slave u_seg_xbar/*held* u_seg_xbar/g_lane*u_gate* u_thru_pipe/*stage1* {}}
  north  {u_dlv_arb u_status_build u_thru_pipe/*stage2*}
}
set whole_units {u_lane_in* u_win_scan u_mbist_seq u_csr u_axi_slave u_dlv_arb u_status_build}
set fence_box(south) [list $spine_low 0 $spine_high $south_height]
set fence_box(middle) [list $spine_low [expr {$middle - $middle_height / 2}] $spine_high [expr {$middle + $middle_height / 2}]]
set fence_box(north) [list $spine_low [expr {$die_height - $north_height}] $spine_high $die_height]
set chosen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set path [$inst getName]
  set unit [lindex [split $path /] 0]
  set whole 0
  foreach pattern $whole_units {
    set whole [expr {$whole || ($unit ne $path && [string match $pattern $unit])}]
  }
  if {[$master isSequential] || $whole} {
    dict set chosen $path $inst
  }
}

# Leave the merge of the banks' gap buses out of the north fence
# Banks drive zero between beats, so the OR gates that merge their buses can
# stand along the spine, and one bus runs north instead of eight.
proc merge_cone {net cone_name} {
  upvar $cone_name cone
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        merge_cone [$output getNet] cone
      }
    }
  }
}
set merge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rlcrx_bank"} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^gap_rsp_(data|count)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      merge_cone [$iterm getNet] merge
    }
  }
}
dict for {name inst} $merge {
  dict unset chosen $name
}
puts "fences: [dict size $merge] cells of the gap-bus merge left free"

# Fence the crossbar's selection logic with its lane registers
# Left free, the logic between the lane registers in the middle fence and the
# bank pins stood in a band of about 1,700 cells along the fence's south
# edge, where global routes overflowed. In the fence it spreads over the
# middle of the spine, from where its outputs run to their banks.
proc lane_cone {net cone_name} {
  upvar $cone_name cone
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} continue
    if {![string match u_seg_xbar/* [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lane_cone [$output getNet] cone
      }
    }
  }
}
set lane_logic {}
dict for {path inst} $chosen {
  if {![string match u_seg_xbar/*held* $path]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lane_cone [$iterm getNet] lane_logic
    }
  }
}
dict for {name inst} $merge {
  dict unset lane_logic $name
}
puts "fences: [dict size $lane_logic] cells of the crossbar's selection logic fenced with its lane registers"

set free $chosen
foreach {name patterns} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $fence_box($name) x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set count 0
  dict for {path inst} $free {
    set unit [lindex [split $path /] 0]
    foreach pattern $patterns {
      if {$pattern eq "" ? $unit eq $path : [string match $pattern $unit] || [string match $pattern $path]} {
        $region addInst $inst
        dict unset free $path
        incr count
        break
      }
    }
  }
  if {$name eq "middle"} {
    dict for {path inst} $lane_logic {
      $region addInst $inst
      incr count
    }
  }
  puts [format "fences: %s holds %d cells in %.1f %.1f %.1f %.1f" $name $count $x0 $y0 $x1 $y1]
}

# Keep cells out of the channels between the banks of a column
# Every west port enters through the channel between rows 1 and 2, and buffers
# placed in that channel overflowed global routes at its mouth. The spine has
# room for them. The blockages are soft, since the channels' taps stand under
# them.
set blocked 0
foreach {lower upper} {u_bank0 u_bank2 u_bank2 u_bank4 u_bank4 u_bank6 u_bank1 u_bank3 u_bank3 u_bank5 u_bank5 u_bank7} {
  set low_box [[$block findInst $lower] getBBox]
  set high_box [[$block findInst $upper] getBBox]
  set blockage [odb::dbBlockage_create $block [$low_box xMin] [$low_box yMax] [$low_box xMax] [$high_box yMin]]
  $blockage setSoft
  incr blocked
}
puts "fences: $blocked channels beside the spine blocked to placement"

# Keep the spine's edges beside the banks free of cells
# Each bank's ports stand in clusters on its spine edge, and their wires turn
# north or south right beside it. Where the middle fence meets the top of the
# row 1 banks' cluster (seg_desc, dlv_desc and rxn, 147 ports in 40 um), the
# last global-route overflow stood in the first 10 um of the spine, among
# cells whose own pins took the tracks. The strips run along the spine's
# edges over the heights that the settings give, and are soft, like the
# channels'.
if {$edge_keepout > 0} {
  lassign $edge_keepout_span low high
  set low [expr {max(0, $middle + $low)}]
  set high [expr {min($die_height, $middle + $high)}]
  foreach {x0 x1} [list $spine_low [expr {$spine_low + $edge_keepout}] [expr {$spine_high - $edge_keepout}] $spine_high] {
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $low] [dbu $x1] [dbu $high]]
    $blockage setSoft
  }
  puts [format "fences: spine edges kept free of cells for %.1f um from the banks, %.1f to %.1f um" $edge_keepout $low $high]
}

# Thin out the west columns of the middle fence for global placement
# The crossbar's selection logic for the west banks, the register block's read
# multiplexers and the scanner meet in the fence's first columns beside the
# strip, where the north-south wires to the row 1 and row 2 banks overflowed
# global routes by a track. A blockage there caps the cells' density in global
# placement, which then makes it whole, since a blockage both soft and partial
# is not valid DEF. Like the strips, it then keeps later repair buffers out.
if {$middle_west_relief > 0} {
  lassign $fence_box(middle) _ y0 _ y1
  set x0 [expr {$spine_low + $edge_keepout}]
  set x1 [expr {$x0 + $middle_west_relief}]
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
  $blockage setMaxDensity $middle_west_density
  puts [format "fences: %.1f to %.1f um of the middle fence held to %d%% of cells for global placement" $x0 $x1 $middle_west_density]
}

# Stop if a chosen cell belongs to no fence
if {[dict size $free]} {
  error "fences: [dict size $free] cells in no fence, such as [lrange [dict keys $free] 0 9]"
}

save_stage 2_4_fences
