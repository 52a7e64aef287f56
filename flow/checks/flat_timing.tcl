# Flat timing of the top with its banks

foreach name {FLAT_TOP FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_BANK_INSTANCES FLAT_TOP_SPEF
              FLAT_BANK_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_REPORT FLAT_BANK_BUDGETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
set report $::env(FLAT_REPORT)
set corner $::env(FLAT_CORNER)
puts "flat_timing: $::env(FLAT_MODE) mode at the $corner corner"

# Read one corner of the kit and the macros
source [file join [file dirname [info script]] .. scripts libraries.tcl]
foreach file [corner_libraries $corner_code($corner) $cell_flavours] {
  read_liberty $file
}
set macro_views {fakeram_256x64 fakeram_256x128 fakeregfile_32x46}
foreach name $macro_views {
  read_liberty [file join $nldm_dir $name.lib]
}

# Read the abstracts where the timer builds a layout database
# Such a timer links the banks as hierarchical instances only with -hier,
# and the banks' parasitics need those instances.
set link_options {}
if {[llength [info commands read_lef]]} {
  set link_options -hier
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  foreach name $macro_views {
    read_lef [file join $platform_dir lef $name.lef]
  }
}

# Link both levels' final netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design {*}$link_options $::env(FLAT_TOP)
puts "flat_timing: linked $::env(FLAT_TOP), [llength [get_cells -hierarchical *]] instances"

# Derate the banks' memories by 10%, as in the bank's own constraints,
# because their only Liberty view is typical.
set bank_memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $bank_memories
set_timing_derate -cell_delay -late 1.10 $bank_memories

# Read the parasitics of the top, then of each bank where it is placed
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_BANK_INSTANCES) {
  if {![llength [get_pins -quiet $instance/*]]} {
    error "flat_timing: no bank instance $instance"
  }
  read_spef -path $instance $::env(FLAT_BANK_SPEF)
  puts "flat_timing: read bank parasitics for $instance"
}

# Read the mode's constraints with the clock trees as built
# The port delays refer to the mean arrival of the clock at the registers,
# which the constraints measure on the propagated trees only when they are
# told that the trees are built; without that, every port is timed against
# an ideal clock edge. The parasitics are read first, so that the mean is
# measured on extracted wires.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Write the summary and the worst paths
proc section {report title} {
  set file [open $report a]
  puts $file "== $title"
  close $file
}

close [open $report w]
section $report "mode $::env(FLAT_MODE) corner $corner"
section $report annotation
report_parasitic_annotation >> $report

section $report setup
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report

section $report hold
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

section $report "setup paths"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $report

section $report "hold paths"
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $report

# The banks' port budgets, in each of the eight placements
# The bank is laid out against its own constraints: every input arrives at
# most input_max (dlv_pop_max for dlv_pop, scan_input_max for the scan
# inputs) and at least input_min after the mean clock arrival at the bank's
# registers, and every output leaves output_max (scan_output_max for the
# scan outputs) before the next edge and is held output_min after it, with the
# bank's uncertainties on top. Here each bank port is measured on the flat,
# extracted design against its own bank's mean clock arrival, which is
# measured as the constraints measure it, midway between early and late at
# each rising-edge register clock pin that is no macro's.
array set budget $::env(FLAT_BANK_BUDGETS)

# The clock at the banks' clock pins: clk, or the one shift clock that the
# top's shift constraints put on both clock ports
set bank_clock {}
foreach instance $::env(FLAT_BANK_INSTANCES) {
  set clocks [get_property [get_pins $instance/clk] clocks]
  if {[llength $clocks] != 1} {
    error "flat_timing: $instance/clk carries [llength $clocks] clocks"
  }
  if {$bank_clock ne "" && [get_name $clocks] ne [get_name $bank_clock]} {
    error "flat_timing: the banks' clock pins carry different clocks"
  }
  set bank_clock $clocks
}
set period [get_property $bank_clock period]

# {early late} of a pin's arrival or required time, or {} where no timed
# path reaches it: a constant, or a pin whose net has no cell on one side,
# such as a bank input that no cell inside the bank reads. Register clock
# pins take the rising edge alone. Every port path of a bank is timed
# against clk, or against axi_clk, whose rising edges fall on clk's.
proc pin_times {kind pin {edge ""}} {
  set times {}
  foreach side {min max} {
    set value [get_property $pin ${kind}_${side}$edge]
    if {$value eq "" || [string match *INF $value]} {
      return {}
    }
    if {![string is double -strict $value]} {
      error "flat_timing: $kind $side at [get_full_name $pin] reads \"$value\""
    }
    lappend times $value
  }
  return $times
}

set register_pins [all_registers -rise_clock $bank_clock -edge_triggered -clock_pins]
section $report budgets
set file [open $report a]
foreach instance $::env(FLAT_BANK_INSTANCES) {
  # Mean clock arrival at the bank's registers
  set sum 0.0
  set count 0
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} continue
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set times [pin_times arrival $pin _rise]
    if {![llength $times]} continue
    set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
    incr count
  }
  if {!$count} {
    error "flat_timing: no clocked register in $instance"
  }
  set mean [expr {$sum / $count}]
  puts $file [format "bank %s registers %d mean_clock_arrival %.1f" $instance $count $mean]

  # Worst margin of each kind; a pin that no timed path reaches is counted
  foreach kind {input_setup input_hold output_setup output_hold} {
    set worst($kind) {}
    set timed($kind) 0
  }
  set untimed {}
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set times [pin_times arrival $pin]
      if {![llength $times]} { lappend untimed $port; continue }
      lassign $times early late
      if {$port eq "dlv_pop"} {
        set limit $budget(dlv_pop_max)
      } elseif {[string match scan_in* $port]} {
        set limit $budget(scan_input_max)
      } else {
        set limit $budget(input_max)
      }
      set margins [list input_setup [expr {$limit - ($late - $mean)}] \
                     input_hold [expr {($early - $mean) - $budget(input_min)}]]
    } elseif {$direction eq "output"} {
      set times [pin_times required $pin]
      if {![llength $times]} { lappend untimed $port; continue }
      lassign $times early late
      # What the path outside the bank takes of the cycle, with the
      # bank's uncertainties taken off as its own timing adds them
      set setup_side [expr {$period + $mean - $budget(setup_uncertainty) - $late}]
      set hold_side [expr {$early - $mean - $budget(hold_uncertainty)}]
      set limit [expr {[string match scan_out* $port] ? $budget(scan_output_max) : $budget(output_max)}]
      set margins [list output_setup [expr {$limit - $setup_side}] \
                     output_hold [expr {-$budget(output_min) - $hold_side}]]
    } else {
      error "flat_timing: $instance pin $port is $direction"
    }
    foreach {kind margin} $margins {
      incr timed($kind)
      if {$worst($kind) eq "" || $margin < [lindex $worst($kind) 0]} {
        set worst($kind) [list $margin [get_full_name $pin]]
      }
    }
  }
  foreach kind {input_setup input_hold output_setup output_hold} {
    if {!$timed($kind)} {
      error "flat_timing: no $kind path at $instance"
    }
    puts $file [format "budget %s %s pins %d margin %.1f at %s" $instance $kind $timed($kind) {*}$worst($kind)]
  }
  puts $file [format "untimed %s %d" $instance [llength $untimed]]
  foreach port $untimed {
    puts $file "untimed_pin $instance $port"
  }
}
close $file

section $report end
puts "flat_timing: report in $report"
