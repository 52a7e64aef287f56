# Reassembly bank partition, placed eight times in rlcrx
kind = "block"
kit = "asap7"

# Planned size 20,000 cells; ceiling at twice that
cells = 40000

# Share of the 3% static IR budget inside the bank
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Macro power for IR, from the specification
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram_256x128 = 3.5 }

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: the core that 54% utilization gives for the routed
# cells and the four macros, with its margin ring (52.812 x 261.9 um), and
# half a point of utilization above it
[[goal]]
figure = "die_area_um2"
max = 13900
