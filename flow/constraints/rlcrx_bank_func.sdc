# Reassembly bank, functional mode

# Units are ps and fF, as in the standard-cell libraries.

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode pins
# Hold the test and MBIST controls at their functional values, because the tester and the spine keep them static in this mode.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# MBIST is off in functional mode.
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
# A port path has 1176 - 35 = 1141 ps. Its spine side is one register, one
# level of selection and up to 1,000 um of repeated wire, which the top's
# placement puts at 750 to 850 ps at the slow corner. The delays below count
# from the bank's mean clock arrival, so each also holds 100 ps for the skew
# between a spine register and that mean. Every input is registered right
# inside the bank and every output leaves from a flop, with no macro on any
# port path, so the 60 ps macro margin does not apply.
#
# The routed bank of commit 6239efa, timed at the slow corner with the
# derates above and 650 ps budgets, needed at most the following on its own
# side (1141 - 650 - slack):
#   registered inputs  248 ps (scan_in, 214 ps on seg_desc)
#   outputs            316 ps (sweep_busy, 271 ps on gap_rsp_data)
#   dlv_pop            379 ps
# Registered inputs and outputs get 900 ps, so the spine's own path has
# 800 ps and the bank keeps 241 ps. That is 50 ps short of the longest
# spine estimate, which the top must recover. The excess on scan_in,
# sweep_busy and gap_rsp_data was drive and fanout, which repair removes.
#
# dlv_pop selects the delivery FIFO's head load without a register, and its
# 379 ps of logic leave 762 ps. It gets 750 ps, so the spine's path from its
# arbiter has 650 ps.
#
# Routed at these budgets, the bank's side came to 210 ps on the inputs,
# 199 ps on the outputs and 365 ps on dlv_pop, 26 ps or more inside them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set registered_inputs [delete_from_list $bank_inputs [get_ports dlv_pop]]
set_input_delay {*}$outside -max 900 $registered_inputs
set_input_delay {*}$outside -max 750 [get_ports dlv_pop]
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max 900 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
