# Synthesis with gatesyn

source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(SETTINGS)
set_thread_count $::env(THREADS)

# Read the slow corner, ps libraries first and macros last
set slow $corner_code(slow)
set flop_libs [lsearch -all -inline -regexp [corner_libraries $slow $synth_flavours(flops)] {_(SEQ|INVBUF)_}]
set logic_libs [lsearch -all -inline -not [corner_libraries $slow $synth_flavours(logic)] *_SEQ_*]
foreach file [concat $logic_libs $flop_libs $macro_libs] {
  read_liberty $file
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use $synth_dont_use
unset_dont_use [concat [dict keys $scan_twins] ICGx1_ASAP7_75t_R]

# Keep every register of the text, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set rtl_options [list -top $design_top]
foreach {name value} $synth_parameters {
  lappend rtl_options -parameter $name=$value
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build and report
synthesize -stages $::env(STAGES_DIR)
report_results > $::env(REPORT_DIR)/synth_results.rpt
report_cell_usage > $::env(REPORT_DIR)/synth_cells.rpt
report_checks -path_count 20 > $::env(REPORT_DIR)/synth_checks.rpt
write_netlist $::env(RESULT)
