# Top level settings

set design_top rlcrx

# Macros
# The spine holds two register files, which have a typical view only. The banks
# come as the hardened partition's abstract, with a view for each corner.
set bank_abstract [expr {[info exists ::env(BANK_ABSTRACT)] ? $::env(BANK_ABSTRACT) : "build/rlcrx_bank/abstract"}]
set view_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set macro_names {fakeregfile_32x46 rlcrx_bank}
set macro_lefs [list $platform_dir/lef/fakeregfile_32x46.lef $bank_abstract/rlcrx_bank.lef]
# A session with several corners reads each corner's own bank view: with the
# slow view read for both, the fast corner saw the slow clock-to-output
# delays of the banks and hid hold misses at the bank outputs.
proc corner_macro_libs {corner} {
  global nldm_dir bank_abstract
  return [list $nldm_dir/fakeregfile_32x46.lib $bank_abstract/rlcrx_bank_$corner.lib]
}
set macro_libs [corner_macro_libs $view_corner]

# Synthesis
# Flops come from RVT and logic from LVT and SLVT. Flops without a scan twin
# and the platform's congestion-prone small cells are barred. Each spine unit
# keeps its own module, so that cells can be counted and placed by unit.
set synth_flavours(flops) RVT
set synth_flavours(logic) {LVT SLVT}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx*DC*}
set synth_parameters {}
set spine_units {lane_in seg_xbar win_scan status_build dlv_arb thru_pipe axi_slave csr mbist_seq}

# Floorplan
# The die is four rows of two banks with the spine between the columns. West
# banks stand R0 and east banks MY, so both banks of a row face the spine.
# At 70 um the vertical global routes overflowed across the middle of the
# spine, where about 2,900 nets pass and the scanner's own wiring lies. At
# 80 and 88 um one to eleven places stayed over at the middle fence's south
# edge and beside the banks' port clusters; 96 um left none there. Once the
# bitmap kept the poll marks, one or two places stayed over at 96 um, most
# level with the channel between bank rows 1 and 2, and none at 97.2 um
# with the smaller reserves of the upper layers (backend_settings.tcl).
set spine_width 97.2
set channel_height 12.0
set macro_halo 2.16
set regfile_gap 2.16
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Spine fences, heights in um from the south edge, around the middle and from
# the north edge
set south_height 70.0
set middle_height 150.0
set north_height 70.0

# Strips beside the banks kept free of cells, in um from the bank edge, over
# heights from the die's middle: here the whole height of the die
set edge_keepout 6.0
set edge_keepout_span {-1100.0 1100.0}

# Columns of the middle fence beside the west strip held to a share of cells
# during global placement, in um and percent
set middle_west_relief 8.0
set middle_west_density 30

# Scan
# The spine has four chains of its own, on scan ports 32 to 35.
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

# Power grid
# Rails on M1 and M2 join M5 straps in the spine, and those join the M8 and M9
# mesh, which also reaches the banks' M5 straps. The mesh pitch divides half the
# bump pitch, so every bump of either rail sits on a strap of its own net.
# The M5 straps stand alone, VDD and VSS 5.4 um apart and each repeated every
# 10.8 um, with a VDD and a VSS strap over the register files' M4 bars. Each
# strap's rail vias on every row and its via stacks to M8 take vertical tracks
# on M3 to M7. Pairs of straps every 5.4 um left gcell columns with half the
# vertical tracks of their neighbours, where the last global-route overflow
# sat; single straps take half as much from the column they stand in.
set m5_width 0.12
set m5_spacing 5.28
set m5_pitch 10.8
set mesh_width 1.6
set mesh_pitch 10.0
set bump_pitch 50.0
set bump_size 16.0
# M5 stripes across each register file, in its own grid: VDD and VSS
# 0.408 um wide (an allowed M5 width under the 0.48 um maximum), 0.6 um apart
set regfile_stripe_width 0.408
set regfile_stripe_spacing 0.192
set regfile_stripe_pitch 1.2
set regfile_stripe_offset 0.24

# Placement
# At 0.55 the middle fence's cells beside the west banks' port clusters left
# too few vertical tracks for global routing.
set place_density 0.45
# Share of the routing capacity that the placement's routability step lets
# global routes fill before it swells cells
set place_route_target 1.0
# Seed of the global placement's random choices
set place_seed 1
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}

# Setup repair
# Passes repeat while each gains at least repair_least_gain ps and the worst
# slack is short of the margin. The margin covers what the spine's 1,000 um
# bank paths lost from the placement estimate to global routes (83 to 97 ps).
set repair_setup_margin 80.0
set repair_passes 4
set repair_least_gain 5.0

# Global route check
# The check times the placed top on global routes and measures the layers of
# the wires on the worst paths, counting nets of route_check_long um and more
# as long.
set route_check_adjustment 0.25
set route_check_paths 300
set route_check_long 40.0
