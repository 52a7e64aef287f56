# Abstract and timing view of a routed block

# Time the view without the port driver
# A driving cell on the clock port would be counted into every arc of the
# view, so the view's SDC is a copy without set_driving_cell.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set view_dir $::env(BUILD_DIR)/abstract
file mkdir $view_dir
set source [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set ::env(SDC_FILE) $view_dir/views_$corner.sdc
set copy [open $::env(SDC_FILE) w]
puts $copy [join $lines \n]
close $copy

set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl

# Give the supply pins as abutting segments along their straps
# write_abstract_lef gives each supply strap as one rectangle, 260 um long on
# the bank. The top's static IR analysis draws a pin's current at the middle
# of each of its rectangles, so one rectangle a strap puts a bank's whole
# current at the middle of its straps, as if it were drawn there, and counts
# the strap's own metal between that point and the top's vias, which is the
# bank's share of the drop. The bank's cells draw their current from the
# rails, which join each strap every 0.54 um along its length. The same
# metal is therefore written as abutting rectangles of supply_segment um,
# so that the analysis draws the current along the strap. The segment ends
# lie at supply_phase plus multiples of supply_segment from the bank's
# origin; the top's mesh has its M8 straps every 10 um for each net, and at
# each of its eight bank sites these ends stay 0.28 um or more clear of the
# M8 straps of their net, so every via stack of the top lands inside one
# segment (the top's power grid stage checks this).
set ::supply_segment 5.0
set ::supply_phase 0.12
proc segment_supply_pins {path} {
  set supply_segment $::supply_segment
  set supply_phase $::supply_phase
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set output {}
  set pin ""
  set layer ""
  set split 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    if {$pin in {VDD VSS} && $layer eq "M5" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set ends [list $y0]
      set k [expr {int(ceil(($y0 - $supply_phase) / $supply_segment))}]
      for {set y [expr {$supply_phase + $k * $supply_segment}]} {$y < $y1} {set y [expr {$supply_phase + [incr k] * $supply_segment}]} {
        if {$y > $y0} {
          lappend ends [format %.3f $y]
        }
      }
      lappend ends $y1
      for {set i 0} {$i < [llength $ends] - 1} {incr i} {
        lappend output "${indent}RECT  $x0 [lindex $ends $i] $x1 [lindex $ends [expr {$i + 1}]] ;"
      }
      incr split
      continue
    }
    lappend output $line
  }
  if {!$split} {
    error "abstract: no M5 supply strap in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts "abstract: $split supply straps written as segments of $supply_segment um"
}

# Write one corner's timing view on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view_dir/${design_top}_$corner.lib
puts "abstract: wrote $view_dir/${design_top}_$corner.lib"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
  puts "abstract: wrote $view_dir/$design_top.lef"
  segment_supply_pins $view_dir/$design_top.lef
}

# Mean clock arrival at the registers, for the top's port budgets
# The bank's port budgets count from the mean clock arrival at its
# registers. The view's arcs hold the whole clock-to-output delay, so the
# top reads the mean from this file to tell the bank's share from its own.
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} continue
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
if {!$count} {
  error "abstract: no clocked register"
}
set clock_file [open $view_dir/${design_top}_$corner.clock w]
puts $clock_file [format "registers %d mean_clock_arrival %.1f" $count [expr {$sum / $count}]]
close $clock_file
puts [format "abstract: %d registers, mean clock arrival %.1f ps at the %s corner" $count [expr {$sum / $count}] $corner]
