# Abstract and timing views of the top

# Time the view without the port drivers
# A driving cell on the clock ports would be counted into every arc of the
# view, so the view's SDC is a copy without set_driving_cell.
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set source [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set ::env(SDC_FILE) $::env(REPORT_DIR)/views_rlcrx_$corner.sdc
set copy [open $::env(SDC_FILE) w]
puts $copy [join $lines \n]
close $copy

set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/floorplan_helpers.tcl

# Stop unless the banks are timed by their own view of this corner
set bank_view [lsearch -inline $macro_libs */rlcrx_bank_*.lib]
if {[file tail $bank_view] ne "rlcrx_bank_$corner.lib"} {
  error "views: the bank view read is $bank_view, not the $corner one"
}
puts "views: banks timed by $bank_view"

# Annotate the signed-off parasitics
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# Write this corner's timing view
set library $view_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $library
puts "views: wrote $library"

# Write the mean clock arrival at the spine's registers, one line a clock
# The top's port budgets count from these means, as the bank's count from
# the mean in its own clock file.
set clock_file [open $view_dir/${design_top}_$corner.clock w]
foreach clock [all_clocks] {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    error "views: no register on [get_name $clock]"
  }
  puts $clock_file [format "clock %s registers %d mean_clock_arrival %.1f" [get_name $clock] $count [expr {$sum / $count}]]
  puts [format "views: %s, %d registers, mean clock arrival %.1f ps at the %s corner" \
    [get_name $clock] $count [expr {$sum / $count}] $corner]
}
close $clock_file

# Write the abstract once, in the slow session
if {$corner eq "slow"} {
  # Collect the mesh straps of each supply net on M8 and M9, clipped to the die
  # The power grid also gives the supply pins stubs of M1, M2 and M8 at the die
  # edge. The chip's bumps land on the mesh, so the abstract's supply pins are
  # the whole straps of both mesh layers and nothing else.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [microns [$die xMax]]
  set die_height [microns [$die yMax]]
  set mesh_layers {M9 M8}
  foreach net {VDD VSS} {
    foreach layer $mesh_layers {
      set straps($net,$layer) {}
    }
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $mesh_layers} continue
        set x0 [expr {max([$box xMin], [$die xMin])}]
        set y0 [expr {max([$box yMin], [$die yMin])}]
        set x1 [expr {min([$box xMax], [$die xMax])}]
        set y1 [expr {min([$box yMax], [$die yMax])}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend straps($net,$layer) [format "%.3f %.3f %.3f %.3f" \
          [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
      }
    }
    foreach layer $mesh_layers {
      set straps($net,$layer) [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $straps($net,$layer)]]]
      if {![llength $straps($net,$layer)]} {
        error "views: no $layer strap of $net"
      }
      puts "views: $net has [llength $straps($net,$layer)] straps on $layer"
    }
  }

  # Write the abstract with every occupied layer obstructed
  set lef $view_dir/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Rewrite the supply pins and the obstructions
  # The obstructions stop at M7, the top's highest signal layer, so that the
  # chip sees M8 and M9 as the supply straps alone. Every obstruction is
  # clipped to the die, because the straps' line ends reach a few nanometres
  # past it.
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set output {}
  set pin ""
  set in_port 0
  set in_obstruction 0
  set skip_layer 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {$pin in {VDD VSS}} {
      if {[regexp {^\s*PORT\s*$} $line]} {
        set in_port 1
        lappend output $line
        foreach layer $mesh_layers {
          lappend output "      LAYER $layer ;"
          foreach rect $straps($pin,$layer) {
            lappend output "        RECT  $rect ;"
          }
        }
        continue
      }
      if {$in_port} {
        if {[regexp {^\s*END\s*$} $line]} {
          set in_port 0
          lappend output $line
        }
        continue
      }
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip_layer [expr {$layer in $mesh_layers}]
    }
    if {$in_obstruction && $skip_layer} continue
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $die_width)}] [expr {min($y1, $die_height)}]]
    }
    lappend output $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts "views: wrote $lef, supply pins on [join $mesh_layers { and }], obstructions below them"
}
