# Top level synthesis with gatesyn

source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(SETTINGS)
set_thread_count $::env(THREADS)

# Read the slow corner, ps libraries first and macros last
set slow $corner_code(slow)
set flop_libs [lsearch -all -inline [corner_libraries $slow $synth_flavours(flops)] *_SEQ_*]
set logic_libs [lsearch -all -inline -not [corner_libraries $slow $synth_flavours(logic)] *_SEQ_*]
foreach file [concat $logic_libs $flop_libs $macro_libs] {
  read_liberty $file
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use $synth_dont_use

# Read the RVT buffers for the ports' driving cell alone, and use none of them
read_liberty [lsearch -inline [corner_libraries $slow RVT] *_INVBUF_*]
set_dont_use {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R CKINV*_ASAP7_75t_R HB*_ASAP7_75t_R}

# Keep every register of the text, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep each spine unit as a module of its own
set_keep_hierarchy {*}$spine_units

# Read the design with the bank as a black box
read_rtl -top $design_top -blackbox rlcrx_bank {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build and report
synthesize -stages $::env(STAGES_DIR)
report_results > $::env(REPORT_DIR)/synth_results.rpt
report_cell_usage > $::env(REPORT_DIR)/synth_cells.rpt
report_checks -path_count 20 > $::env(REPORT_DIR)/synth_checks.rpt
write_netlist $::env(RESULT)
