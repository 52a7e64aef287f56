# rlcrx scan shift mode

source /opt/signoff/sdc.tcl

# scan clock
# The tester drives clk and axi_clk with one 100 MHz waveform, so both ports carry
# one clock and a chain may pass from one domain to the other.
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports {clk axi_clk}]

# margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10%, because their only Liberty view is typical.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# mode
# Hold test mode and the scan enable on, as the tester does while it shifts.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# Hold MBIST off, because the tester never shifts during an MBIST run.
set_case_analysis 0 [get_ports mbist_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester interface
# The tester applies every input and strobes every output 4 ns from the edge.
set outside [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
