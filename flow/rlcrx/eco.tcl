# Top level repair of the routed design
# Setup and hold are timed on extracted wires in every mode at both corners.
# A mode with a miss is repaired on the routed database: each round sizes and
# buffers, routes the touched nets again in detail and extracts once more,
# and a round that ends worse is taken back. A routed design without misses
# is saved unchanged.

set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(LEVEL_DIR)/backend_settings.tcl
source $::env(LEVEL_DIR)/backend_procs.tcl
source $::env(LAYOUT_HOOKS)

set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_args -for_timing
set slacks [report_mode_slacks 5_3_eco_before]

# Repair each mode that misses, the functional mode last so that it stays
# loaded. The hold margin is held as clock uncertainty, as in the repairs
# before routing.
set func $::env(SDC_FILE)
set repaired {}
foreach mode {shift mbist func} {
  set miss 0
  dict for {corner kinds} [dict get $slacks $mode] {
    if {[dict get $kinds setup] < $eco_setup_floor || [dict get $kinds hold] < $eco_hold_floor} {
      set miss 1
    }
  }
  if {!$miss} continue
  read_sdc [string map [list _func.sdc _$mode.sdc] $func]
  puts "eco: repairing $mode"
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_hold_margin}] [all_clocks]
  layout_repair_routed $eco_rounds $eco_setup_margin $extract_args \
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer] \
    [list -hold_margin $repair_hold_margin]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  lappend repaired $mode
}
read_sdc $func

# Repair the paths into the register files to their own floor
# The specification asks for macro_setup_slack of setup slack on every path
# into or out of a macro in func. The paths into the register files are
# repaired with that floor added to the setup uncertainty of the files'
# clock pins, which bears on no other path.
proc regfile_input_slack {} {
  set pins [get_pins -of_objects [get_cells [lmap pin [regfile_clock_pins] { file dirname $pin }]] -filter "direction == input"]
  with_output_to_variable text {report_checks -path_delay max -to $pins -format slack_only}
  set numbers [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  if {![llength $numbers]} {
    error "eco: no path into the register files"
  }
  return [tcl::mathfunc::min {*}$numbers]
}
set slack [regfile_input_slack]
puts [format "eco: worst setup slack into the register files %.1f ps" $slack]
if {$slack < $macro_setup_slack} {
  set regfile_clocks [get_pins [regfile_clock_pins]]
  puts "eco: repairing the paths into the register files"
  set_clock_uncertainty -setup [expr {$setup_uncertainty + $macro_setup_slack + $eco_setup_margin}] $regfile_clocks
  layout_repair_routed $eco_rounds 0 $extract_args \
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer] skip
  unset_clock_uncertainty -setup $regfile_clocks
  lappend repaired register_file_inputs
  puts [format "eco: worst setup slack into the register files now %.1f ps" [regfile_input_slack]]
}

# Repair the paths from bank outputs to the banks' output budget
# Each bank is laid out against an output delay of 900 ps after its mean
# clock arrival, so the spine may take that much of the cycle and the bank
# keeps 1,176 - 35 - 900 = 241 ps for its own side. The routed bank's
# outputs leave 160 to 190 ps after that mean (flat timing), and the top's
# timing, which times the bank by its own timing view, counts the rest as
# slack. Paths from bank outputs are therefore repaired to a setup slack of
# bank_output_reserve, as extra setup uncertainty on the clock pins of the
# spine registers that capture a path from a bank output with less slack
# than that. The project's flat timing check measures the budgets
# themselves on the extracted design of both levels.
set bank_output_reserve 80.0
proc bank_output_clock_pins {limit} {
  set outputs [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"]
  set clocks {}
  foreach path [find_timing_paths -path_delay max -through $outputs -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    foreach clock [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      dict set clocks [get_full_name $clock] 1
    }
  }
  if {![dict size $clocks]} {
    error "eco: no register captures a bank output path under $limit ps"
  }
  return [get_pins [dict keys $clocks]]
}
proc bank_output_slack {} {
  set outputs [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"]
  with_output_to_variable text {report_checks -path_delay max -through $outputs -format slack_only}
  set numbers [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  if {![llength $numbers]} {
    error "eco: no path from a bank output"
  }
  return [tcl::mathfunc::min {*}$numbers]
}
set slack [bank_output_slack]
puts [format "eco: worst setup slack from the bank outputs %.1f ps" $slack]
if {$slack < $bank_output_reserve} {
  set capture_clocks [bank_output_clock_pins [expr {$bank_output_reserve + $eco_setup_margin}]]
  puts "eco: repairing the paths from the bank outputs, [llength $capture_clocks] capturing registers"
  set_clock_uncertainty -setup [expr {$setup_uncertainty + $bank_output_reserve + $eco_setup_margin}] $capture_clocks
  layout_repair_routed $eco_rounds 0 $extract_args \
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer] skip
  unset_clock_uncertainty -setup $capture_clocks
  lappend repaired bank_outputs
  puts [format "eco: worst setup slack from the bank outputs now %.1f ps" [bank_output_slack]]
}
# Repair the paths into the banks to the banks' input budget
# Each bank is laid out against an input delay of 900 ps after its mean clock
# arrival (750 ps on dlv_pop), so the spine must deliver by then. The top's
# timing, which times the bank by its own view, counts what the bank's side
# leaves unused as slack, so a path can show slack here and still miss its
# budget. The margin at an input pin p is
#   budget of p - (arrival at p - mean arrival)
# at the slow corner, with the mean arrival counted from the bank's clock
# pin. Where a bank has a pin under bank_input_setup_target, the bank's clock
# pin gets extra setup uncertainty, the largest excess of a pin's slack over
# its margin plus the target, and setup is repaired. The project's flat
# timing check measures the budget itself.
set bank_input_setup_target 10.0
set clock_file [open $bank_abstract/rlcrx_bank_slow.clock]
set clock_line [read $clock_file]
close $clock_file
if {![regexp {mean_clock_arrival (-?[0-9.]+)} $clock_line -> bank_mean_slow]} {
  error "eco: no mean clock arrival in $bank_abstract/rlcrx_bank_slow.clock"
}
proc bank_input_setup_needs {target} {
  global bank_mean_slow
  set needs {}
  set worst {}
  foreach bank [get_cells -filter "ref_name == rlcrx_bank" u_bank*] {
    set name [get_full_name $bank]
    set clock_arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {![string is double -strict $clock_arrival]} {
      error "eco: no clock arrival at $name/clk"
    }
    set mean [expr {$clock_arrival + $bank_mean_slow}]
    set excess {}
    set least {}
    foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
      set pin_name [get_full_name $pin]
      if {$pin_name eq "$name/clk"} continue
      set paths [find_timing_paths -path_delay max -to $pin -scenes slow \
                   -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} continue
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set budget [expr {[string match "*/dlv_pop" $pin_name] ? 750.0 : 900.0}]
      set margin [expr {$budget - ($arrival - $mean)}]
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin $pin_name]
      }
      if {$least eq "" || $margin < $least} {
        set least $margin
      }
      if {$excess eq "" || $slack - $margin > $excess} {
        set excess [expr {$slack - $margin}]
      }
    }
    if {$least ne "" && $least < $target} {
      dict set needs $name/clk [expr {$excess + $target}]
    }
  }
  if {$worst eq ""} {
    error "eco: no setup path into a bank input"
  }
  return [list $worst $needs]
}
lassign [bank_input_setup_needs $bank_input_setup_target] worst needs
puts [format "eco: worst setup budget margin at the bank inputs %.1f ps at %s" {*}$worst]
if {[dict size $needs]} {
  puts [format "eco: repairing setup into %d banks, largest extra setup uncertainty %.1f ps" \
          [dict size $needs] [tcl::mathfunc::max {*}[dict values $needs]]]
  dict for {clock extra} $needs {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $extra}] [get_pins $clock]
  }
  layout_repair_routed $eco_rounds 0 $extract_args \
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer] skip
  unset_clock_uncertainty -setup [get_pins [dict keys $needs]]
  lappend repaired bank_input_setup
  lassign [bank_input_setup_needs $bank_input_setup_target] worst needs
  puts [format "eco: worst setup budget margin at the bank inputs now %.1f ps at %s" {*}$worst]
}

# Repair the hold side of the banks' output budget
# Each bank is laid out against an output hold delay of 0 ps from its mean
# clock arrival, so a path from a bank output must hold on its own even if
# the bank's output changed at that mean. The bank's view holds the whole
# clock-to-output delay, and the bank writes its mean clock arrival beside
# the view. The margin at an output pin p is then
#   hold slack through p - (arrival at p - mean arrival - hold uncertainty)
# at the fast corner, with the mean arrival counted from the bank's clock
# pin. Where that is under bank_output_hold_target, the capturing register's
# clock pin gets the missing amount as extra hold uncertainty, and hold is
# repaired. Paths from bank outputs to the top's own output ports (the scan
# outputs) end at the ports' constraints, which sign-off times, and are left
# out here. The project's flat timing check measures the budget itself.
set bank_output_hold_target 10.0
set clock_file [open $bank_abstract/rlcrx_bank_fast.clock]
set clock_line [read $clock_file]
close $clock_file
if {![regexp {mean_clock_arrival (-?[0-9.]+)} $clock_line -> bank_mean_fast]} {
  error "eco: no mean clock arrival in $bank_abstract/rlcrx_bank_fast.clock"
}
proc bank_output_hold_needs {target} {
  global bank_mean_fast hold_uncertainty repair_hold_margin
  set needs {}
  set worst {}
  foreach bank [get_cells -filter "ref_name == rlcrx_bank" u_bank*] {
    set name [get_full_name $bank]
    set clock_arrival [get_property [get_pins $name/clk] arrival_min_rise]
    if {![string is double -strict $clock_arrival]} {
      error "eco: no clock arrival at $name/clk"
    }
    set mean [expr {$clock_arrival + $bank_mean_fast}]
    foreach pin [get_pins -of_objects $bank -filter "direction == output"] {
      set pin_name [get_full_name $pin]
      set paths [find_timing_paths -path_delay min -through $pin -scenes fast \
                   -group_path_count 50 -endpoint_path_count 1 -slack_max 200]
      foreach path $paths {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        set clocks [expr {[llength $cell] ? [get_pins -quiet -of_objects $cell -filter "is_register_clock"] : {}}]
        if {![llength $clocks]} continue
        set slack [get_property $path slack]
        set arrival {}
        foreach point [get_property $path points] {
          if {[get_full_name [get_property $point pin]] eq $pin_name} {
            set arrival [get_property $point arrival]
          }
        }
        if {$arrival eq ""} {
          error "eco: no arrival at $pin_name on its hold path"
        }
        set margin [expr {$slack - ($arrival - $mean - $hold_uncertainty)}]
        if {$worst eq "" || $margin < [lindex $worst 0]} {
          set worst [list $margin $pin_name]
        }
        if {$margin >= $target} continue
        set extra [expr {$slack + $target - $margin - $repair_hold_margin}]
        foreach clock $clocks {
          set clock_name [get_full_name $clock]
          if {![dict exists $needs $clock_name] || [dict get $needs $clock_name] < $extra} {
            dict set needs $clock_name $extra
          }
        }
      }
    }
  }
  if {$worst eq ""} {
    error "eco: no hold path from a bank output to a register"
  }
  return [list $worst $needs]
}
lassign [bank_output_hold_needs $bank_output_hold_target] worst needs
puts [format "eco: worst hold budget margin at the bank outputs %.1f ps at %s" {*}$worst]
if {[dict size $needs]} {
  puts [format "eco: repairing hold from the bank outputs, %d capturing registers, largest extra hold uncertainty %.1f ps" \
          [dict size $needs] [tcl::mathfunc::max {*}[dict values $needs]]]
  dict for {clock extra} $needs {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] [get_pins $clock]
  }
  layout_repair_routed $eco_rounds 0 $extract_args \
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer] \
    [list -hold_margin $repair_hold_margin]
  unset_clock_uncertainty -hold [get_pins [dict keys $needs]]
  lappend repaired bank_output_hold
  lassign [bank_output_hold_needs $bank_output_hold_target] worst needs
  puts [format "eco: worst hold budget margin at the bank outputs now %.1f ps at %s" {*}$worst]
}

# Repair hold from the input ports to a target
# Input delays count from the mean clock arrival at the bank registers. This
# view takes that arrival from the bank's view and flat timing from the
# bank's routed tree, and the two read it up to 9 ps apart at the fast
# corner, so paths from the inputs keep input_hold_target of hold slack here.
set input_hold_target 12.0
proc input_hold_needs {target} {
  global repair_hold_margin
  set needs {}
  set worst {}
  set paths [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -scenes fast \
               -group_path_count 5000 -endpoint_path_count 1 -slack_max 1000]
  foreach path $paths {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    set clocks [expr {[llength $cell] ? [get_pins -quiet -of_objects $cell -filter "is_register_clock"] : {}}]
    if {![llength $clocks]} continue
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint]
    }
    if {$slack >= $target} continue
    foreach clock $clocks {
      dict set needs [get_full_name $clock] [expr {$target - $repair_hold_margin}]
    }
  }
  if {$worst eq ""} {
    error "eco: no hold path from an input port to a register"
  }
  return [list $worst $needs]
}
lassign [input_hold_needs $input_hold_target] worst needs
puts [format "eco: worst hold slack from the input ports %.1f ps at %s" {*}$worst]
if {[dict size $needs]} {
  puts "eco: repairing hold from the input ports, [dict size $needs] capturing registers"
  dict for {clock extra} $needs {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] [get_pins $clock]
  }
  layout_repair_routed $eco_rounds 0 $extract_args \
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer] \
    [list -hold_margin $repair_hold_margin]
  unset_clock_uncertainty -hold [get_pins [dict keys $needs]]
  lappend repaired input_hold
  lassign [input_hold_needs $input_hold_target] worst needs
  puts [format "eco: worst hold slack from the input ports now %.1f ps at %s" {*}$worst]
}
puts "eco: repairs made: [expr {[llength $repaired] ? $repaired : {none}}]"

# Save, then time the extracted wires again
# Extraction drops the router's patches from the loaded design, so a design
# that needed no repair is saved as the routed database itself.
if {![llength $repaired]} {
  file copy -force $::env(INPUT) $::env(BUILD_DIR)/5_3_eco.odb
  puts "saved: $::env(BUILD_DIR)/5_3_eco.odb, a copy of the routed database"
} else {
  global_connect
  save_stage 5_3_eco
  extract_parasitics {*}$extract_args -for_timing
}
report_stage_timing 5_3_eco
report_mode_slacks 5_3_eco
report_top_clocks 5_3_eco
report_cell_mix 5_3_eco
