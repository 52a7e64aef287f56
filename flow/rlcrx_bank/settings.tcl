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
# Utilization counts cells and macros over the core, with the scan flops.
set core_utilization 0.54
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
