# Reassembly bank, scan shift mode

# Units are ps and fF, as in the standard-cell libraries.

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode pins
# Hold test_mode high, because the tester keeps it static while it shifts.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that only the shift paths are timed.
set_case_analysis 1 [get_ports scan_en]
# Hold mbist_mode low, because MBIST and scan never run together.
set_case_analysis 0 [get_ports mbist_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their library is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port drive and load
set bank_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The spine shifts on the same 10 ns clock, and its side of each port path is
# the same as in functional mode, so the functional budgets are kept. The
# scan ports are the exception: the scan stitch drives each bank's scan_in
# from a tester port through one buffer and takes its scan_out to another,
# and the top's shift constraints give the tester 4 ns of the period at
# those ports. A bank's scan ports therefore get 5 ns: the tester's 4 ns and
# up to 1 ns of spine wire and buffers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set registered_inputs [delete_from_list $bank_inputs [get_ports {dlv_pop scan_in*}]]
set_input_delay {*}$outside -max 900 $registered_inputs
set_input_delay {*}$outside -max 750 [get_ports dlv_pop]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max 900 [delete_from_list [all_outputs] $scan_outputs]
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0 [all_outputs]
