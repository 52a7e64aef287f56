# Top level settings after placement

# Scan stitch
# Each bank's four chains come out on the top ports 4b to 4b+3, and the
# spine's own chains follow the banks' 32. A chain that passes from clk to
# axi_clk flops gets a lockup latch clocked with the flop before it.
set bank_chains 4
set spine_chain_base 32
set lockup_cell DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx4_ASAP7_75t_L

# Clock tree
# RVT buffers with the trunks estimated on M5. The bank clock pins are
# reached earlier than the spine's registers by the banks' own insertion
# delay, which the clock tree path arcs of their views give.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_sink_slew 70
set clock_max_skew 30
set regfile_clock_buffer BUFx12f_ASAP7_75t_R

# The axi_clk tree is delayed by a chain of these at its root until it is
# within one buffer of clk. The first buffer is measured, and the step is a
# floor on that measure.
set axi_clock_delay_cell BUFx4_ASAP7_75t_R
set axi_clock_step 5.0
set axi_clock_delay_limit 60

# The banks' clock pins hang on a trunk of their own along the spine.
set bank_trunk_buffer BUFx12f_ASAP7_75t_R
set bank_leaf_buffer BUFx8_ASAP7_75t_R
set bank_trunk_step 100.0

# Each bank clock pin is delayed by these, one at a time, while its
# registers are more than bank_clock_step ps ahead of the spine's.
set bank_clock_delay_cell BUFx2_ASAP7_75t_R
set bank_clock_step 15.0

# Timing repair after the tree
# The bank paths of the spine cross up to 1,000 um, so the hold margin is the
# bank's, and the register files, which have a typical view only, get more on
# their clock pins during repair. The repair's own margin stays just under
# zero, which turns off its padding of endpoints that meet hold narrowly.
set hold_uncertainty 8
set hold_margin 6
set macro_hold_margin 20
set repair_hold_margin -0.1
set setup_margin 10

# Routing
# Signals and the clock stay on M2 to M7, under the M8 and M9 mesh. M2
# keeps a quarter of its tracks for the ways into the cells' pins and M3 a
# fifth, since the spine's fences hold cells at about 30% of their area.
# M4 to M7 reach no cell pin and keep less. M4 keeps a tenth: with the
# banks' fast views read at the fast corner, hold repair left one M4 edge
# beside the segment crossbar a track over a reserve of 0.15, while M4 as a
# whole carried 8.7% of its tracks. M5 keeps a tenth and M7 a twentieth:
# with 0.15 on both, one M3 or M5 edge stayed a track over beside the
# register files while M5 carried 32% and M7 16% of their tracks.
set route_layer_adjustments {M2 0.25 M3 0.20 M4 0.10 M5 0.10 M6 0.15 M7 0.05}
set route_setup_floor -25
set route_hold_floor -5
set route_time_limit 2400

# Repair of the routed design
# A mode is repaired when its setup or hold slack on extracted wires is below
# these floors, and the repair aims at the margins above them.
set eco_setup_floor 0.0
set eco_hold_floor 0.0
set eco_setup_margin 5.0
set eco_hold_margin 3.0
set eco_rounds 3
# The SDC's setup uncertainty, and the specification's floor on the setup
# slack of every path into or out of a macro in func
set setup_uncertainty 35
set macro_setup_slack 60.0

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# MBIST
# The register files follow the banks' 32 macros in the fail bits, and the
# sequencer runs their March C- itself.
set bank_count 8
set regfile_controller u_mbist_seq
set regfile_controller_module mbist_seq
set regfile_wrappers {u_win_scan/u_rf0 u_win_scan/u_rf1}
