# Scan flop swap

source $::env(FLOW_DIR)/scripts/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on a flop's output
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

set enable [port_net $scan_enable_port]

# Replace each plain flop by its scan twin, under the same name and place
# The scan input loops back to the flop's own output until the chains are
# stitched, so that no pin floats in between.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  set twin [$db findMaster [dict get $scan_twins $plain]]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [output_net $inst QN]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect [dict get $nets QN]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Stop if a plain flop is left
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan: no scan twin for [$inst getName] ([[$inst getMaster] getName])"
    incr left
  }
}
if {$left} {
  error "scan: $left flops have no scan twin"
}

report_design_area
save_stage 2_2_scan
