# The bump feed points of the power grid are written by the top's floorplan.
include = ["signoff/rlcrx.limits.toml", "build/rlcrx/bump_sources.toml"]
design = "design.json"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"

# Resets, on their own clocks: half a period of each, as the SDC gives them
[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "axi_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 1.176]

# Scan shift at 100 MHz: every port at 4 ns of the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
