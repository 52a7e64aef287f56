# rlcrx at-speed MBIST mode

source /opt/signoff/sdc.tcl

# core clock
set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock
# The SoC divides clk by two and brings the result in on its own port with rising
# edges aligned to clk. A generated clock needs a path from its master inside the
# netlist, and there is none, so the port gets a clock of twice the period whose
# edges fall on clk's. Without clock groups the two clocks stay related, and every
# crossing is timed as one clk period, as the design expects.
create_clock -name axi_clk -period [expr {2 * $clk_period}] \
  -waveform [list 0 $clk_period] [get_ports axi_clk]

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
# Hold scan off, as the tester does during an MBIST run.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# Hold MBIST mode on, which keeps the functional units in reset.
set_case_analysis 1 [get_ports mbist_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# clk interfaces
set outside [at_mean_arrival clk]

# MAC lanes
set mac_inputs [get_ports {mac_valid* mac_desc*}]
set mac_outputs [get_ports mac_ready*]
set_input_delay {*}$outside -max 590 $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set_output_delay {*}$outside -max 590 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# through bus
set_input_delay {*}$outside -max 650 [get_ports thru_in*]
set_input_delay {*}$outside -min 0 [get_ports thru_in*]
set_output_delay {*}$outside -max 650 [get_ports thru_out*]
set_output_delay {*}$outside -min 0 [get_ports thru_out*]

# PDCP delivery
set pdcp_inputs [get_ports pdcp_ready*]
set pdcp_outputs [get_ports {pdcp_valid* pdcp_desc*}]
set_input_delay {*}$outside -max 530 $pdcp_inputs
set_input_delay {*}$outside -min 0 $pdcp_inputs
set_output_delay {*}$outside -max 530 $pdcp_outputs
set_output_delay {*}$outside -min 0 $pdcp_outputs

# uplink MAC
set ul_inputs [get_ports {ul_ready ul_budget*}]
set ul_outputs [get_ports {ul_valid ul_last ul_data*}]
set_input_delay {*}$outside -max 470 $ul_inputs
set_input_delay {*}$outside -min 0 $ul_inputs
set_output_delay {*}$outside -max 470 $ul_outputs
set_output_delay {*}$outside -min 0 $ul_outputs

# reset and test pins, half a period
set control_inputs [get_ports {rst_n test_mode scan_en mbist_mode}]
set_input_delay {*}$outside -max 588 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# scan data, a quarter period
# With scan_en and test_mode held at 0 the scan inputs reach only unselected
# scan inputs of the flops and the banks, and the scan outputs follow the
# chains' last flops, so they carry no functional data. They still get a
# budget: a quarter of the clk period outside, for the SoC's scan
# multiplexers next to the ports, which leaves the rest of the period to the
# routes between the west edge and the farthest banks' scan pins. Their
# shift budget is the tester's, in the shift SDC.
set_input_delay {*}$outside -max 294 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 294 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# axi_clk interfaces
set outside [at_mean_arrival axi_clk]

# AXI4-Lite
set axi_inputs [get_ports {
  s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready
}]
set axi_outputs [get_ports {
  s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
  s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*
}]
set_input_delay {*}$outside -max 940 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 940 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# AXI reset, half a period
set_input_delay {*}$outside -max 1176 [get_ports axi_rst_n]
set_input_delay {*}$outside -min 0 [get_ports axi_rst_n]
