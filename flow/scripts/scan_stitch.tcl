# Scan chain stitch by location

source $::env(FLOW_DIR)/scripts/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
  if {![$inst isPlaced]} {
    error "stitch: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
puts "stitch: $count scan flops in $scan_chains chains of up to $length"
if {$length > $scan_chain_limit} {
  error "stitch: chains of $length flops exceed the limit of $scan_chain_limit"
}

# Order one band of flops as a snake over rows
# Rows are 2.16 um tall bins. Odd rows run west and even rows east, so that
# each link stays short.
proc snake {band} {
  set bin [expr {round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set row [expr {$y / $bin}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Find the net a port drives through its buffer, adding the buffer if none
proc chain_head {port index} {
  global block buffer_master
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  [$buffer findITerm A] connect $net
  set head [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $head
  place_near_port $buffer $bterm
  return $head
}

# Point a port at a chain's last flop through the port's buffer
proc chain_tail {port index net} {
  global block buffer_master
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    remove_idle_ties $old
    return
  }
  $bterm disconnect
  if {$driver ne "NULL"} {
    remove_idle_ties $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  set tail [odb::dbNet_create $block scan_out_buffered_$index]
  [$buffer findITerm Y] connect $tail
  $bterm connect $tail
  place_near_port $buffer $bterm
}

# Remove tie cells that drive nothing once a port is taken off them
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

proc place_near_port {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Split the flops into bands from south to north, one chain each
# The chain map lists each chain's flops in shift order, with instance names
# as the netlist writes them, without the escape backslashes.
set by_height [lmap item [lsort -integer -index 2 $flops] { list {*}$item }]
set map [open $::env(BUILD_DIR)/scan_chains.map w]
puts $map "design $design_top"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set order [snake $band]
  set net [chain_head $scan_in_port\[$chain\] $chain]
  puts $map "chain $chain $scan_in_port\[$chain\] $scan_out_port\[$chain\]"
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
    puts $map "flop [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
  }
  chain_tail $scan_out_port\[$chain\] $chain $net
  puts "stitch: chain $chain, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $map
puts "stitch: wrote $::env(BUILD_DIR)/scan_chains.map"

# Report and save, with the netlist for the equivalence check
global_connect
estimate_parasitics -placement
report_stage_timing 3_2_stitch
save_stage 3_2_stitch def
write_verilog $::env(BUILD_DIR)/3_2_stitch.v
