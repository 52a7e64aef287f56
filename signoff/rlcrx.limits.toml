# Top level with spine, eight banks and the through bus
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 17,000 cells; ceiling at twice that
cells = 34000

# Share of the 3% static IR budget at the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR, from the specification
[power]
macro_mw = { fakeregfile_32x46 = 1.0 }

# AXI clock, divided by two from the core clock
[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.035]

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# MAC lanes, south edge
[[timing.port]]
name = "mac_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# PDCP delivery, north edge
[[timing.port]]
name = "pdcp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Uplink MAC STATUS stream, north edge
[[timing.port]]
name = "ul_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Through bus, south in and north out
[[timing.port]]
name = "thru_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite on the AXI clock, west edge
[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained throughput, four segments a cycle
[[goal]]
figure = "bench_segments_per_kcycle"
min = 4000

# Segment in to delivery out
[[goal]]
figure = "bench_latency_max_cycles"
max = 14

# March C- on every macro, under 3,000 cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 2999

# Outline at RTL freeze: two bank columns at the bank's outline, the 96 um
# spine and channels of 10.26 um (201.636 x 1,078.38 um), with room for the
# bank's half point
[[goal]]
figure = "die_area_um2"
max = 218000
