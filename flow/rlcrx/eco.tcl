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
