# Checks of constraints, macros and supplies for continuous integration

# Read the constraints below, watching every object query
set sdc_file $::env(SDC_FILE)
set ::env(SDC_FILE) ""
source $::env(FLOW_DIR)/scripts/setup.tcl

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check: FAIL $text"
}

# Record each pattern of a query that matches nothing
# The SDC is sourced here, not read by read_sdc, so that the queries pass
# through these wrappers. A pattern of a list is judged alone.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
  rename ::$query ::ci_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -glob -- $word {
        -of_objects - -filter - -hsc { lappend options $word [lindex $args [incr i]] }
        -quiet { }
        -* { lappend options $word }
        default { lappend patterns {*}$word }
      }
    }
    if {"-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [::ci_QUERY -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    tailcall ::ci_QUERY {*}$args
  }]
}
source $sdc_file
foreach query $queries {
  rename ::$query {}
  rename ::ci_$query ::$query
}
foreach item $unmatched {
  fail "constraint matches nothing: $item"
}
puts "check: [llength $unmatched] unmatched constraint objects"

# Check the constraints for unconstrained endpoints and other gaps
set report $::env(REPORT_DIR)/ci_check_setup_[file rootname [file tail $sdc_file]].rpt
check_setup -verbose > $report
set findings [open $report]
set lines [lsearch -all -inline -not -regexp [split [read $findings] \n] {^\s*$}]
close $findings
foreach line $lines {
  fail "check_setup: $line"
}
puts "check: check_setup gave [llength $lines] lines"

# Check the macros: fixed, inside the core, apart from each other and turned as planned
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {MY R180}} {
    fail "macro $name is turned [$inst getOrient], so its pins do not face the spine"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      fail "row [$row getName] runs under macro [$inst getName]"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Check that the cells can be legalized, in this session only
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Check every supply pin and both grids
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr loose
      if {$loose <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
      }
    }
  }
}
puts "check: $loose supply pins off their supply"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  error "check: [llength $failures] failures"
}
puts "check: all passed"
