# Top level scan stitch

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/floorplan_helpers.tcl
source $::env(LEVEL_DIR)/estimates.tcl
source $::env(LEVEL_DIR)/backend_settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $scan_port_buffer]
set lockup_master [$db findMaster $lockup_cell]

# Check that the placement holds the bank's current abstract
# A placement made before the bank last changed keeps the old pins in its
# database, and the routed top would then miss the pins of the bank's GDS.
# Signal pins are compared by the first shape of each, which is the one
# shape that an abstract gives them.
set bank_master [$db findMaster rlcrx_bank]
set file [open $bank_abstract/rlcrx_bank.lef]
set lef [read $file]
close $file
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> lef_width lef_height
set stale {}
if {abs([microns [$bank_master getWidth]] - $lef_width) > 0.001 || abs([microns [$bank_master getHeight]] - $lef_height) > 0.001} {
  lappend stale "size"
}
set pin ""
foreach line [split $lef \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin [string map {\\ {}} $name]
    continue
  }
  if {$pin eq "" || ![regexp {^\s*RECT\s+([0-9.]+)\s+([0-9.]+)} $line -> x y]} continue
  set mterm [$bank_master findMTerm $pin]
  if {$mterm eq "NULL"} {
    lappend stale $pin
  } elseif {[$mterm getSigType] ni {POWER GROUND}} {
    set box [$mterm getBBox]
    if {abs([microns [$box xMin]] - $x) > 0.001 || abs([microns [$box yMin]] - $y) > 0.001} {
      lappend stale $pin
    }
  }
  set pin ""
}
if {[llength $stale]} {
  error "stitch: the placement holds another abstract of the bank than $bank_abstract ([llength $stale] differences, first [lindex $stale 0]): place the top again"
}
puts "stitch: the placement holds the bank's current abstract"

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "stitch: no clock port behind [[$iterm getInst] getName]"
}

# Collect the spine's scan flops with their places and clocks
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
  if {![$inst isPlaced]} {
    error "stitch: [$inst getName] is not placed"
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $port]
  dict incr domains $port
}
set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
puts "stitch: $count spine scan flops ($domains) in $scan_chains chains of up to $length"
if {$length > $scan_chain_limit} {
  error "stitch: chains of $length flops exceed the limit of $scan_chain_limit"
}

# Order one band of flops as a snake over rows
# Rows are 2.16 um tall bins. Odd rows run west and even rows east.
proc snake {band} {
  set bin [dbu 2.16]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set row [expr {$y / $bin}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Order a band that lies on one side of the scan ports as a loop
# The chain runs away from the ports through the band's western half and
# back through its eastern half, so that both of its ends lie near the ports.
# Scan inputs and outputs are timed against half a period in every mode, and
# a chain end at the far side of a band missed that by 300 ps.
proc loop {band port_y} {
  set xs [lsort -integer [lmap flop $band { lindex $flop 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set bin [dbu 2.16]
  set halves {west {} east {}}
  foreach flop $band {
    lassign $flop inst x y
    set row [expr {$y / $bin}]
    set distance [expr {abs($y + $bin / 2 - $port_y) / $bin}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend halves [expr {$x < $middle ? "west" : "east"}] [list $distance $along $flop]
  }
  set outward [lsort -integer -index 0 [lsort -integer -index 1 [dict get $halves west]]]
  set inward [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [dict get $halves east]]]
  lmap item [concat $outward $inward] { lindex $item 2 }
}

# Order a band, as a loop where it lies on one side of the ports
proc band_order {band port_y} {
  set ys [lmap flop $band { lindex $flop 2 }]
  if {[tcl::mathfunc::min {*}$ys] > $port_y || [tcl::mathfunc::max {*}$ys] < $port_y} {
    return [loop $band $port_y]
  }
  snake $band
}

proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_near_port {inst bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  place_at $inst $x $y
}

# Remove tie cells that drive nothing once their load is taken off
proc remove_idle_ties {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Drive a chain head from its scan input port through a new port buffer
proc chain_head {index} {
  global block buffer_master scan_in_port
  set port $scan_in_port\[$index\]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  if {[llength [$net getITerms]]} {
    error "stitch: $port already drives [llength [$net getITerms]] pins"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  [$buffer findITerm A] connect $net
  set head [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $head
  place_near_port $buffer $bterm
  return $head
}

# Point a scan output port at a chain's last net through the port's buffer
# Synthesis left each scan output on a buffer of a constant, whose input
# is moved to the chain and whose tie cell is removed.
proc chain_tail {index net} {
  global block buffer_master scan_out_port
  set port $scan_out_port\[$index\]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    remove_idle_ties $old
    return
  }
  if {$port_net ne "NULL"} {
    $bterm disconnect
    remove_idle_ties $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  set tail [odb::dbNet_create $block scan_out_buffered_$index]
  [$buffer findITerm Y] connect $tail
  $bterm connect $tail
  place_near_port $buffer $bterm
}

# Name an instance as the netlist writes it, without escape backslashes
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# The clock tree stage orders each chain again by clock leaf and writes the
# final chain map from this one.
set map_path $::env(BUILD_DIR)/4_1_stitch.map
set map [open $map_path.new w]
puts $map "design $design_top"

# Join each bank chain to its own pair of top ports
# The banks' scan inputs are tied low and their outputs read by nothing
# until here.
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rlcrx_bank" ? [$inst getName] : [continue]}
}]]
if {[llength $banks] != $bank_count} {
  error "stitch: found [llength $banks] banks, expected $bank_count"
}
foreach name $banks {
  set bank [$block findInst $name]
  regexp {(\d+)$} $name -> number
  for {set chain 0} {$chain < $bank_chains} {incr chain} {
    set index [expr {$number * $bank_chains + $chain}]
    set input [$bank findITerm $scan_in_port\[$chain\]]
    set output [$bank findITerm $scan_out_port\[$chain\]]
    set old [$input getNet]
    $input disconnect
    remove_idle_ties $old
    $input connect [chain_head $index]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_scan_out_$chain]
      $output connect $net
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      error "stitch: $name $scan_out_port\[$chain\] already has loads"
    }
    chain_tail $index $net
    puts $map "chain $index $scan_in_port\[$index\] $scan_out_port\[$index\]"
    puts $map "block $name rlcrx_bank $chain"
  }
  puts "stitch: $name chains on scan ports [expr {$number * $bank_chains}] to [expr {$number * $bank_chains + $bank_chains - 1}]"
}

# Split the spine's flops into bands from south to north, one chain each
# In each band the clk flops come first and the axi_clk flops last, so a
# chain changes clock once and needs one lockup latch at most. The latch
# takes the clock pin net of the flop before it, and it holds that flop's
# output through the high phase, so that the axi_clk flop after it cannot
# take the new bit in the same edge.
set port_ys [lmap bterm [$block getBTerms] {
  expr {[string match $scan_in_port* [$bterm getName]] ? [lindex [$bterm getFirstPinLocation] 2] : [continue]}
}]
set port_y [expr {[tcl::mathop::+ {*}$port_ys] / [llength $port_ys]}]
puts [format "stitch: scan ports at %.1f um" [microns $port_y]]
set by_height [lsort -integer -index 2 $flops]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set index [expr {$spine_chain_base + $chain}]
  set band [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set order {}
  foreach port {clk axi_clk} {
    set part [lmap flop $band { expr {[lindex $flop 3] eq $port ? $flop : [continue]} }]
    if {[llength $part]} {
      lappend order {*}[band_order $part $port_y]
    }
  }
  if {[llength $order] != [llength $band]} {
    error "stitch: chain $index holds flops of clocks other than clk and axi_clk"
  }
  set net [chain_head $index]
  puts $map "chain $index $scan_in_port\[$index\] $scan_out_port\[$index\]"
  set previous ""
  foreach flop $order {
    lassign $flop inst x y port
    if {$previous ne "" && [lindex $previous 3] ne $port} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$lockups]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_q_${index}_$lockups]
      [$latch findITerm Q] connect $net
      place_at $latch [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]
      puts $map "lockup [plain_name $latch] $lockup_cell"
      puts "stitch: chain $index passes from [lindex $previous 3] to $port behind [$latch getName]"
      incr lockups
    }
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
    puts $map "flop [plain_name $inst] [[$inst getMaster] getName]"
    set previous $flop
  }
  chain_tail $index $net
  puts "stitch: chain $index, [llength $order] flops, [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
}
close $map
file rename -force $map_path.new $map_path
puts "stitch: $lockups lockup latches, wrote $map_path"

# Report the scan enable tree
set enable_loads 0
set enable_nets 0
set enable_fanout 0
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  incr enable_nets
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      incr enable_loads
    }
  }
  set enable_fanout [expr {max($enable_fanout, $fanout)}]
}
puts "stitch: scan enable reaches $enable_loads pins over $enable_nets nets, largest fanout $enable_fanout"
if {$enable_nets < 2} {
  error "stitch: the scan enable has no buffer tree"
}

# Legalize
detailed_placement
check_placement -verbose

# Report and save, with the netlist for the scan shift test
global_connect
estimate_parasitics -placement
report_stage_timing 4_1_stitch
report_checks -path_delay max -to [get_ports $scan_out_port*] -group_path_count 40 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/4_1_stitch.scan_ports.rpt
report_checks -path_delay max -from [get_ports $scan_in_port*] -group_path_count 40 -endpoint_path_count 1 -format end >> $::env(REPORT_DIR)/4_1_stitch.scan_ports.rpt
report_cell_mix 4_1_stitch
report_design_area
save_stage 4_1_stitch
write_verilog $::env(BUILD_DIR)/4_1_stitch.v
