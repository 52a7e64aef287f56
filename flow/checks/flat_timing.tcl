# Flat timing of the top with its banks

foreach name {FLAT_TOP FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_BANK_INSTANCES FLAT_TOP_SPEF
              FLAT_BANK_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_REPORT} {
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

# Read the mode's constraints with the clock trees as built
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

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

section $report end
puts "flat_timing: report in $report"
