# The bump feed points of the power grid are written by the top's floorplan.
include = ["signoff/rlcrx.limits.toml", "build/rlcrx/bump_sources.toml"]
design = "design.json"

# axi_clk is clk divided by two in the SoC, with aligned rising edges, and a
# path between the two is an ordinary single-cycle path of one clk period
# (doc/spec.rst, Floorplan and clocking); the SDCs time it so.
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/rlcrx/1_synth.v"
def = "build/rlcrx/final.def"
gds = "build/rlcrx/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rlcrx_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/rlcrx_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rlcrx_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "rlcrx_bank"
lef = "build/rlcrx_bank/abstract/rlcrx_bank.lef"
gds = "build/rlcrx_bank/final.gds"
lib.slow = "build/rlcrx_bank/abstract/rlcrx_bank_slow.lib"
lib.fast = "build/rlcrx_bank/abstract/rlcrx_bank_fast.lib"
lib.typical = "build/rlcrx_bank/abstract/rlcrx_bank_typical.lib"

# Lockup latches that the scan stitch puts where a spine chain passes from clk
# to axi_clk flops (doc/spec.rst, MBIST and scan)
[[allow]]
what = "latch"
names = ["scan_lockup_33_0", "scan_lockup_34_1", "scan_lockup_35_2"]
reason = "lockup latches of the scan stitch, where a spine chain passes from clk to axi_clk flops; transparent on the low phase of the launching clock, timed in shift"

# The STATUS PDU beat is 55 bits wide, and the uplink bus 64 (doc/interface.rst)
[[allow]]
what = "constant_output"
names = ["ul_data[55]", "ul_data[56]", "ul_data[57]", "ul_data[58]", "ul_data[59]", "ul_data[60]", "ul_data[61]", "ul_data[62]", "ul_data[63]"]
reason = "the STATUS PDU beat is 55 bits wide, and the upper nine bits of the 64-bit uplink data bus are zero by the interface definition"

# The RTL leaves the banks' scan inputs at 0, and the stitch drives each
# from its scan port through a buffer. With scan_en at 0 a bank never reads
# them, so they are held at 0 on both sides.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "rlcrx_bank/scan_in[0]" = 0, "rlcrx_bank/scan_in[1]" = 0, "rlcrx_bank/scan_in[2]" = 0, "rlcrx_bank/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement, through the banks' scan inputs and outputs"

# Resets, on their own clocks: half a period of each, as the SDC gives them
[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "axi_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 1.176]

# Scan data ports in func and mbist: a quarter clk period, as the SDCs give them
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.294]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.294]

# Scan shift at 100 MHz: every port at 4 ns of the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
