# Setup and hold repair over the modes

# Repair setup in the functional and MBIST modes, then hold in all three
# Each mode's SDC is read in turn, and the functional one stays loaded. The
# SRAMs' clock pins carry more hold uncertainty during the repair only.
proc repair_modes {} {
  global macro_roles macro_pattern setup_margin hold_margin macro_hold_margin hold_uncertainty
  set func $::env(SDC_FILE)
  set mbist [string map {_func.sdc _mbist.sdc} $func]
  set shift [string map {_func.sdc _shift.sdc} $func]
  set macro_clocks [lmap role $macro_roles { expr {"$macro_pattern($role)/clk"} }]

  # Repair setup
  foreach sdc [list $mbist $func] {
    read_sdc $sdc
    puts "repair: setup in [file tail $sdc]"
    repair_timing -setup -setup_margin $setup_margin
  }

  # Repair hold
  foreach sdc [list $shift $mbist $func] {
    read_sdc $sdc
    puts "repair: hold in [file tail $sdc]"
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] [get_pins $macro_clocks]
    repair_timing -hold -hold_margin $hold_margin
    unset_clock_uncertainty -hold [get_pins $macro_clocks]
  }
}

# Report the spread of the register clock arrivals at each corner
# Clock gates are no registers of the tree, and the SRAMs are given apart.
proc report_register_clocks {name} {
  set report [open $::env(REPORT_DIR)/$name.clocks.rpt w]
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set times {}
    dict for {pin time} $pins {
      if {[get_full_name [$pin instance]] in [lmap role $::macro_roles { set ::macro_pattern($role) }]} {
        set line [format "%s %s latency %.1f" $corner [get_full_name $pin] $time]
        puts "clocks: $line"
        puts $report $line
        continue
      }
      lappend times $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s registers %d latency min %.1f mean %.1f max %.1f skew %.1f" $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts "clocks: $line"
    puts $report $line
  }
  close $report
}
