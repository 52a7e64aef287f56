# Reassembly bank settings

set design_top rlcrx_bank

# Synthesis
# Flops come from RVT and logic from LVT and SLVT. The RVT buffers are read
# only as the port driver of the constraints. Flops without a scan twin and
# the platform's congestion-prone small cells are barred.
set synth_flavours(flops) RVT
set synth_flavours(logic) {LVT SLVT}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx*DC* *_ASAP7_75t_R}
set synth_parameters {INTERVALS 8}

# Floorplan
# Utilization counts cells and macros over the core, with the scan flops,
# and is the routed bank's. The core is sized from the synthesized area with
# scan twins, grown by what placement repair, the clock tree and setup and
# hold repair add. In the routed run of commit 5445fbd that growth was 18.8%
# (2,643 um2 from synthesis, 3,140 um2 routed, 15,502 cells to 20,490),
# where 16.0% had left the routed bank at 54.56%.
set core_utilization 0.54
set cell_growth 1.188
set core_margin 1.08
set macro_halo 2.16
set macro_gap 1.08
set macro_roles {tag int_hi int_lo bitmap}
set macro_master(tag) fakeram_256x64
set macro_master(int_hi) fakeram_256x128
set macro_master(int_lo) fakeram_256x128
set macro_master(bitmap) fakeram_256x64
set macro_pattern(tag) u_tag.u_macro
set macro_pattern(int_hi) u_int_hi.u_macro
set macro_pattern(int_lo) u_int_lo.u_macro
set macro_pattern(bitmap) u_bitmap.u_macro
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M4
set pin_cross_layer M5
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# Scan
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set scan_chains 4
set scan_chain_limit 1500
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Placement
set place_density 0.62
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}

# Clock tree
# The tree is built of RVT buffers, and its wires are estimated on M5, the
# layer that carries the trunks, in place of the platform's blend of layers.
# The sink slew is an aim at the slow corner, where slews run about a third
# above the typical ones that the 60 ps limit is given at.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_sink_slew 70
set clock_max_skew 30

# Timing repair after the tree
# The hold margin is left for flat timing with the top, which reads hold
# inside a bank a few picoseconds worse than the bank alone. The SRAMs get
# more, on their clock pins only, because their typical-only views are
# derated and their 50 ps hold is a guess of the view.
set hold_uncertainty 8
set hold_margin 6
set macro_hold_margin 20
set setup_margin 10

# Routing
# Signals and the clock stay on M2 to M5, so that the top's M6 and M7 pass over.
set route_layer_adjustment 0.25
set route_setup_floor -25
set route_hold_floor -5
set route_time_limit 1800

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# MBIST
# The controller's fail bits count the macros in this order.
set mbist_controller u_bank_mbist
set mbist_order {tag int_lo int_hi bitmap}
set macro_wrapper(tag) u_tag
set macro_wrapper(int_hi) u_int_hi
set macro_wrapper(int_lo) u_int_lo
set macro_wrapper(bitmap) u_bitmap
