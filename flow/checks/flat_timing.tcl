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

# Derate every memory view by 10%, because its only Liberty view is typical
# The banks' SRAMs take this from the bank's constraints, which are not read
# here. The top's constraints give the register files the same figure, and
# are read later, so that theirs is the one timed.
set memory_views [get_lib_cells [lmap name $macro_views { string cat */ $name }]]
set_timing_derate -cell_delay -early 0.90 $memory_views
set_timing_derate -cell_delay -late 1.10 $memory_views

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
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $report a]
puts $file $annotation
close $file

# Classify each driver that has no parasitics
# A driver has no wire to annotate when its pin has no net, when its net
# reaches no load (the router leaves such a net unrouted), or when it is a
# tie cell. Any other is a driver whose wire the parasitics miss.
proc driver_class {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list unconnected - -]
  }
  set name [get_full_name $net]
  with_output_to_variable text {report_net $name}
  if {![regexp -line {^\s*Number of loads: (\d+)$} $text -> loads]} {
    error "flat_timing: no load count for net $name"
  }
  set inputs [get_lib_pins -quiet -of_objects [get_property [get_cells -of_objects $pin] liberty_cell] \
                -filter "direction == input"]
  if {$loads == 0} {
    set kind unloaded
  } elseif {![llength $inputs]} {
    set kind tie
  } else {
    set kind loaded
  }
  return [list $kind $name $loads]
}

section $report drivers
set file [open $report a]
set kind {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^\[(WARNING|INFO) } $line]} continue
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> partial]} {
    set kind [expr {$partial eq "" ? "driver" : "partial"}]
    continue
  }
  if {$kind eq ""} {
    error "flat_timing: unexpected annotation line \"$line\""
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] != 1} {
    error "flat_timing: no driver pin $line"
  }
  lassign [driver_class $pin] class net loads
  puts $file [format "%s %s class %s cell %s net %s loads %s" $kind $line $class \
                [get_property [get_cells -of_objects $pin] ref_name] $net $loads]
}
close $file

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

# List the nets that cross each bank's boundary
# The timer counts a driver as annotated once any part of its net has
# parasitics, so a boundary net whose wire on one side is missing passes
# that count. Each bank pin is written with the pins of its net on either
# side and the wire capacitance that the timer holds for the whole net,
# which the check compares with the sections of both SPEF files.
section $report boundary
set file [open $report a]
foreach instance $::env(FLAT_BANK_INSTANCES) {
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    set net [get_property $pin net]
    if {$net eq ""} {
      puts $file "boundary $instance $port net - outside 0 inside 0 wire 0"
      continue
    }
    set name [get_full_name $net]
    set inside 0
    set outside [llength [get_ports -quiet -of_objects $net]]
    foreach other [get_pins -quiet -of_objects $net] {
      if {[string match $instance/* [get_full_name $other]]} {
        incr inside
      } else {
        incr outside
      }
    }
    with_output_to_variable text {report_net -digits 5 $name}
    if {![regexp -line {^\s*Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?$} $text -> low high]} {
      error "flat_timing: no wire capacitance for net $name"
    }
    set wire [expr {$high eq "" ? $low : max($low, $high)}]
    puts $file [format "boundary %s %s net %s outside %d inside %d wire %s" \
                  $instance $port $name $outside $inside $wire]
  }
}
close $file

# Find the worst setup paths into and out of every memory
# A path into a memory ends at one of its inputs other than a clock, and a
# path out of it passes one of its outputs. A memory with no timed path on
# one side is written as none.
set memories [get_cells -hierarchical -filter is_memory]
section $report macros
set file [open $report a]
puts $file "macros [llength $memories]"
foreach cell $memories {
  set name [get_full_name $cell]
  set view [get_property $cell ref_name]
  set inputs [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach {side option pins} [list in -to $inputs out -through $outputs] {
    set least {}
    if {[llength $pins]} {
      foreach path [find_timing_paths -path_delay max $option $pins -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$least eq "" || $slack < [lindex $least 0]} {
          set least [list $slack [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$least eq ""} {
      puts $file "macro_$side $name $view none"
    } else {
      puts $file [format "macro_%s %s %s %.1f from %s to %s" $side $name $view {*}$least]
    }
  }
}
close $file

# Write the worst paths into and out of each memory view, with their derated arcs
section $report "macro paths"
foreach view $macro_views {
  set cells [get_cells -hierarchical -quiet -filter "ref_name == $view"]
  if {![llength $cells]} continue
  set inputs [get_pins -of_objects $cells -filter "direction == input && !is_register_clock"]
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  report_checks -path_delay max -to $inputs -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay max -through $outputs -format full_clock_expanded -digits 1 >> $report
}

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

# Write every bank pin's margins too, for the bank's hand-off budgets
set ports_file [open [file rootname $report].ports.tsv w]
puts $ports_file "instance\tport\tkind\tmargin_ps"
foreach instance $::env(FLAT_BANK_INSTANCES) {
  # Mean clock arrival at the bank's registers
  set sum 0.0
  set count 0
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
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
      puts $ports_file [format "%s\t%s\t%s\t%.1f" $instance $port $kind $margin]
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
close $ports_file

section $report end
puts "flat_timing: report in $report"
