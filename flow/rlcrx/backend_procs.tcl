# Top level repair and clock reports

# Name the clock pins of the register files
proc regfile_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Repair setup in the functional and MBIST modes, then hold in all three
# Each mode's SDC is read in turn, and the functional one stays loaded. The
# register files' clock pins carry more hold uncertainty during the repair
# only, because their typical view is derated and its hold is a guess.
proc repair_modes {} {
  global setup_margin hold_margin macro_hold_margin hold_uncertainty repair_hold_margin
  set func $::env(SDC_FILE)
  set mbist [string map {_func.sdc _mbist.sdc} $func]
  set shift [string map {_func.sdc _shift.sdc} $func]
  set regfile_clocks [get_pins [regfile_clock_pins]]

  # Repair setup
  foreach sdc [list $mbist $func] {
    read_sdc $sdc
    puts "repair: setup in [file tail $sdc]"
    repair_timing -setup -setup_margin $setup_margin
  }

  # Repair hold, the shift mode last
  # Shift mode has ten times the period, so hold repair there sees no setup
  # limit and padded functional paths into the register files by 400 ps.
  # The functional modes go first, and setup is repaired again after shift.
  # The margins are held as clock uncertainty, and the repair's own margin
  # stays just under zero: from zero up, the repair also pads every endpoint
  # that meets hold narrowly against coupling, which no limit asks for, and
  # at global route that padding took about 4,000 buffers into the spine's
  # crowded middle.
  foreach sdc [list $func $mbist $shift] {
    read_sdc $sdc
    puts "repair: hold in [file tail $sdc]"
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $hold_margin}] [all_clocks]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $hold_margin + $macro_hold_margin}] $regfile_clocks
    repair_timing -hold -hold_margin $repair_hold_margin
    unset_clock_uncertainty -hold $regfile_clocks
    set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  }
  foreach sdc [list $mbist $func] {
    read_sdc $sdc
    puts "repair: setup in [file tail $sdc] after hold"
    repair_timing -setup -setup_margin $setup_margin
  }
}

# Report the worst setup and hold slack of every mode at each corner
# The slack report gives one line for each path group, and the least counts.
# The functional SDC is read last, so that it stays loaded.
proc report_mode_slacks {name} {
  set func $::env(SDC_FILE)
  set report [open $::env(REPORT_DIR)/$name.modes.rpt w]
  set slacks {}
  foreach mode {shift mbist func} {
    read_sdc [string map [list _func.sdc _$mode.sdc] $func]
    foreach corner $::corners {
      set line "$mode $corner"
      foreach {kind delay} {setup max hold min} {
        with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -format slack_only}
        set numbers [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
        if {![llength $numbers]} {
          error "timing: no $kind path in $mode at $corner"
        }
        set slack [tcl::mathfunc::min {*}$numbers]
        dict set slacks $mode $corner $kind $slack
        append line [format " %s %.1f" $kind $slack]
      }
      puts "timing: $line"
      puts $report $line
    }
    set line [format "%s tns setup %.1f hold %.1f" $mode [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
    puts "timing: $line"
    puts $report $line
  }
  close $report
  return $slacks
}

# Find the rise arrival of a clock at a pin, midway between early and late
proc clock_arrival_at {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Report the clock latency and skew of the registers at each corner, and the
# arrival at the bank and register file clock pins
proc report_top_clocks {name} {
  set report [open $::env(REPORT_DIR)/$name.clocks.rpt w]
  foreach clock {clk axi_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%s %s registers %d latency min %.1f mean %.1f max %.1f skew %.1f" $clock $corner [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      puts "clocks: $line"
      puts $report $line
    }
  }
  set macro_pins [concat [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "rlcrx_bank" ? "[$inst getName]/clk" : [continue]}
  }] [regfile_clock_pins]]
  foreach corner $::corners {
    foreach pin [lsort -dictionary $macro_pins] {
      set time [clock_arrival_at [get_pins $pin] clk $corner]
      if {$time eq ""} {
        error "clocks: no clk arrival at $pin at $corner"
      }
      set line [format "clk %s %s arrival %.1f" $corner $pin $time]
      puts "clocks: $line"
      puts $report $line
    }
  }
  close $report
}
