# Top level clock tree

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/floorplan_helpers.tcl
source $::env(LEVEL_DIR)/estimates.tcl
source $::env(LEVEL_DIR)/backend_settings.tcl
source $::env(LEVEL_DIR)/backend_procs.tcl
set block [ord::get_db_block]

# Take the register files' clock pins off the clock
# The tree builder would give them a tree of their own, clocked apart from
# the registers. They are hung on the register tree once it stands.
set regfile_pins {}
foreach name [regfile_clock_pins] {
  set inst [$block findInst [file dirname $name]]
  set iterm [$inst findITerm [file tail $name]]
  lappend regfile_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $regfile_pins] register file clock pins taken off the clock"

# Take the banks' clock pins off the clock
# With the banks on it, the tree builder gave them a slow tree of their own
# (440 ps at the slow corner) and padded the registers' tree behind them to
# 770 ps for the banks' 305 ps inside. The banks get a trunk of their own
# from the port below, and the registers' tree keeps its own length.
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rlcrx_bank" ? $inst : [continue]}
}]]
set clock_net [[$block findBTerm clk] getNet]
foreach bank $banks {
  [$bank findITerm clk] disconnect
}
puts "cts: [llength $banks] bank clock pins taken off the clock"

# Build both register trees of RVT buffers
unset_dont_use $clock_buffers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_sink_slew $clock_sink_slew -max_skew $clock_max_skew
set register_root [[lindex [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}] 0] getInst]
puts "cts: register tree of clk starts at [$register_root getName]"

# Run a trunk from the clk port up and down the spine to the bank pins
# Trunk buffers stand on the spine's middle every bank_trunk_step um, and
# each bank pin gets a buffer of its own beside it on the nearest one.
set db [ord::get_db]
set trunk_master [$db findMaster $bank_trunk_buffer]
set leaf_master [$db findMaster $bank_leaf_buffer]
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set port_x [microns $port_x]
set port_y [microns $port_y]
set die [$block getDieArea]
set middle_x [expr {[microns [$die xMax]] / 2.0}]
set trunk_root [clock_buffer $trunk_master clkbank_root $clock_net [expr {$port_x + 2.0}] $port_y]
set hub [clock_buffer $trunk_master clkbank_hub $trunk_root $middle_x $port_y]
set taps [list [list $port_y $hub]]
set pin_ys [lmap bank $banks { lindex [[$bank findITerm clk] getAvgXY] 2 }]
foreach direction {-1 1} {
  set far [expr {$direction < 0 ? [microns [tcl::mathfunc::min {*}$pin_ys]] : [microns [tcl::mathfunc::max {*}$pin_ys]]}]
  set net $hub
  set y $port_y
  set index 0
  while {($far - $y) * $direction > $bank_trunk_step / 2.0} {
    set y [expr {$direction < 0 ? max($far, $y - $bank_trunk_step) : min($far, $y + $bank_trunk_step)}]
    set net [clock_buffer $trunk_master clkbank_[expr {$direction < 0 ? "south" : "north"}]_$index $net $middle_x $y]
    lappend taps [list $y $net]
    incr index
  }
}
foreach bank $banks {
  set iterm [$bank findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set best [lindex [lsort -real -index 0 [lmap tap $taps { list [expr {abs([lindex $tap 0] - $pin_y)}] [lindex $tap 1] }]] 0 1]
  set side [expr {$pin_x < $middle_x ? 1.0 : -1.0}]
  set leaf [clock_buffer $leaf_master clkbank_leaf_[$bank getName] $best [expr {$pin_x + $side * 1.0}] $pin_y]
  $iterm connect $leaf
  puts [format "cts: %s clock pin at %.1f um on the trunk tap %s" [$bank getName] $pin_y [$best getName]]
}

# Find the leaf nets of a clock that reach its port through buffers alone
proc ungated_leaf_nets {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_buffers} continue
    set output [[$inst findITerm Y] getNet]
    set registers 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$registers == 0} continue
    set net [[$inst findITerm A] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Hang each register file beside the nearest leaf buffer of the clk tree
# Both clock pins of a register file get one buffer of their own on the leaf
# buffer's input net, so that they are clocked at the registers' time and
# the leaf keeps its load.
set leaves [ungated_leaf_nets clk]
puts "cts: [llength $leaves] ungated leaf nets of clk"
set regfiles {}
foreach item $regfile_pins {
  lassign $item iterm net
  dict lappend regfiles [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $regfiles {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net for $name"
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect [[$best findITerm A] getNet]
    lappend pins "$name/[[$iterm getMTerm] getName]"
  }
  insert_buffer -buffer_cell $regfile_clock_buffer -load_pins [get_pins $pins] \
    -buffer_name clkbuf_regfile -net_name clk_regfile -location [list [expr {[microns $x] - 2 * $macro_halo}] [microns $y]]
  puts [format "cts: %s clocked beside %s, %.1f um away" $name [$best getName] [microns $best_distance]]
}

# Measure clock arrivals at the slow corner
set ::clock_tree_built 1
proc mean_arrival {clock} {
  set pins [dict get [::clock_arrival::sinks $clock] slow]
  expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

# Read the banks' own clock latency
# It is taken midway between the shortest and longest clock tree path of the
# slow view, at the fourth slew of the table (about 40 ps), where the trunk's
# pin slews lie.
proc bank_clock_latency {corner} {
  set file [open $::bank_abstract/rlcrx_bank_$corner.lib]
  set text [read $file]
  close $file
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"}]
    if {![regexp $pattern $text -> values]} {
      error "cts: no $kind clock tree path in the bank's $corner view"
    }
    lappend found [lindex [split $values ,] 3]
  }
  expr {([lindex $found 0] + [lindex $found 1]) / 2.0}
}
set bank_latency [bank_clock_latency slow]
puts [format "cts: bank clock latency %.1f ps at the slow corner" $bank_latency]

# Delay the registers' tree while the latest bank is behind it
# The delay goes in ahead of the tree's root buffer, one buffer at a time.
proc bank_gaps {} {
  set gaps {}
  set mean [mean_arrival clk]
  foreach bank $::banks {
    set name [$bank getName]
    dict set gaps $name [expr {$mean - [clock_arrival_at [get_pins $name/clk] clk slow] - $::bank_latency}]
  }
  return $gaps
}
estimate_parasitics -placement
set root_delays 0
while {1} {
  set late [expr {-[tcl::mathfunc::min {*}[dict values [bank_gaps]]]}]
  puts [format "cts: latest bank %.1f ps behind the registers after %d delay buffers at the root" $late $root_delays]
  if {$late < $bank_clock_step || $root_delays >= $axi_clock_delay_limit} break
  insert_buffer -buffer_cell $axi_clock_delay_cell -load_pins [get_pins [$register_root getName]/A] \
    -buffer_name clk_register_delay -net_name clk_register_delayed \
    -location [list [expr {$port_x + 4.0}] $port_y]
  incr root_delays
  estimate_parasitics -placement
}

# Delay each bank's clock pin while its registers are ahead of the spine's
foreach bank $banks {
  set name [$bank getName]
  lassign [[$bank findITerm clk] getAvgXY] found pin_x pin_y
  set added 0
  while {1} {
    set gap [dict get [bank_gaps] $name]
    if {$gap < $bank_clock_step || $added >= 8} break
    insert_buffer -buffer_cell $bank_clock_delay_cell -load_pins [get_pins $name/clk] \
      -buffer_name ${name}_clk_delay -net_name ${name}_clk_delayed -location [list [microns $pin_x] [microns $pin_y]]
    incr added
    estimate_parasitics -placement
  }
  puts [format "cts: %s registers %.1f ps ahead of the spine's after %d delay buffers" $name $gap $added]
}

# Delay the axi_clk tree to the mean arrival of the clk registers
# The two clocks enter on ports of their own and the tree builder balances
# each alone, which left axi_clk over 600 ps ahead of clk at the slow corner.
# Buffers at the axi_clk root close that gap, so that paths between the two
# domains see the skew of one tree.
set clk_mean [mean_arrival clk]
set axi_bterm [$block findBTerm axi_clk]
lassign [$axi_bterm getFirstPinLocation] found axi_x axi_y
set delays 0
set step $axi_clock_step
set gap [expr {$clk_mean - [mean_arrival axi_clk]}]
while {$gap > $step && $delays < $axi_clock_delay_limit} {
  set batch [expr {$delays == 0 ? 1 : max(1, int($gap / $step) - 1)}]
  for {set i 0} {$i < $batch} {incr i} {
    insert_buffer -buffer_cell $axi_clock_delay_cell -net [get_nets -of_objects [get_ports axi_clk]] \
      -buffer_name axi_clk_delay -net_name axi_clk_delayed \
      -location [list [expr {[microns $axi_x] + 4.0}] [microns $axi_y]]
    incr delays
  }
  estimate_parasitics -placement
  set last $gap
  set gap [expr {$clk_mean - [mean_arrival axi_clk]}]
  if {$delays == 1} {
    set step [expr {max(5.0, $last - $gap)}]
  }
  puts [format "cts: axi_clk %.1f ps ahead of clk after %d delay buffers of about %.1f ps" $gap $delays $step]
}
if {$gap > 2 * $step} {
  error [format "cts: axi_clk still %.1f ps ahead of clk after %d delay buffers" $gap $delays]
}

# Order each spine chain again by clock leaf
# Neighbours in a chain that hang on different leaves of a long tree see
# the 5% derate on all of the tree below their common point, which is more
# than a flop's clock-to-output.
# Each run of flops between lockup latches keeps its place in the chain,
# and within it the flops of one leaf net follow each other, in the order
# in which their leaf first comes in the stitch's order by location.
proc leaf_net {inst} {
  [[$inst findITerm CLK] getNet] getName
}
proc find_mapped {kind name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "cts: $kind $name of the stitch's chain map is not in the layout"
  }
  return $inst
}
set stitch_map [open $::env(BUILD_DIR)/4_1_stitch.map]
set lines [split [string trim [read $stitch_map]] \n]
close $stitch_map
set map_path $::env(BUILD_DIR)/scan_chains.map
set map [open $map_path.new w]
set segment {}
set hops_before 0
set hops_after 0
proc flush_segment {consumer} {
  upvar #0 segment segment map map hops_before hops_before hops_after hops_after
  if {![llength $segment]} return
  set incoming [[[lindex $segment 0] findITerm SI] getNet]
  set groups {}
  set previous ""
  foreach inst $segment {
    set leaf [leaf_net $inst]
    dict lappend groups $leaf $inst
    if {$previous ne "" && $previous ne $leaf} { incr hops_before }
    set previous $leaf
  }
  incr hops_after [expr {[dict size $groups] - 1}]
  set net $incoming
  foreach inst [concat {*}[dict values $groups]] {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
    puts $map "flop [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
  }
  $consumer disconnect
  $consumer connect $net
  set segment {}
}

# Find the input of the buffer that drives a scan output port
proc port_buffer_input {port} {
  set driver [[[[ord::get_db_block] findBTerm $port] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "cts: $port is not driven by its port buffer"
  }
  [$driver getInst] findITerm A
}
set out_port ""
foreach line $lines {
  switch -- [lindex $line 0] {
    flop {
      lappend segment [find_mapped flop [lindex $line 1]]
    }
    lockup {
      flush_segment [[find_mapped lockup [lindex $line 1]] findITerm D]
      puts $map $line
    }
    default {
      if {[llength $segment]} {
        flush_segment [port_buffer_input $out_port]
      }
      if {[lindex $line 0] eq "chain"} {
        set out_port [lindex $line 3]
      }
      puts $map $line
    }
  }
}
if {[llength $segment]} {
  flush_segment [port_buffer_input $out_port]
}
close $map
file rename -force $map_path.new $map_path
puts "cts: chains cross between clock leaves $hops_after times, against $hops_before in the stitch's order"

# Buffer the scan wires and the scan enable
# Repair leaves nets under case analysis alone, so the test inputs are freed
# for it and held again after it.
set test_ports [get_ports [list $scan_enable_port test_mode]]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
set_dont_use $place_dont_use

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1
report_top_clocks 4_2_cts_tree
report_mode_slacks 4_2_cts_before_repair

# Repair setup and hold at both corners
repair_modes

# Legalize
detailed_placement
check_placement -verbose

# Report the tree, timing and cells
global_connect
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORT_DIR)/4_2_cts.skew.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORT_DIR)/4_2_cts.skew.rpt
report_top_clocks 4_2_cts
report_mode_slacks 4_2_cts
report_stage_timing 4_2_cts
report_cell_mix 4_2_cts
report_design_area
save_stage 4_2_cts def
