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
# Every bank port is registered inside the bank, and the spine side of a port
# path is one register, one level of selection and up to 1,000 um of repeated
# wire. At the slow corner, with LVT BUFx12f repeaters every 100 to 150 um on
# M5 to M7, that wire takes about 430 ps. A spine register's clock-to-output
# (about 60 ps) and a mux (about 35 ps) bring the launch side to 525 ps, and
# 550 ps with the 5% late derate. On the capture side the wire, the mux and
# a setup time of 25 ps give 490 ps, and 515 ps derated. Each way 650 ps is
# given to the spine, which leaves about 100 ps for the skew between a spine
# register and the bank's mean clock arrival. The bank keeps
# 1176 - 35 - 650 = 491 ps from its clock to a pin or from a pin to its
# register, enough for a register up to about 300 um from its pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 650 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
