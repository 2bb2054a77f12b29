# ofe_lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM at the specification's 2.5 mW for the drop analysis
[power]
macro_mw.fakeram_256x128 = 2.5

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan capture on every clock pin, at the scan clock's rate
[[timing.clock]]
name = "*"
modes = ["capture"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the specification's 52% utilization, frozen with the RTL: 126.9 x 106.11 um
[[goal]]
figure = "die_area_um2"
max = 13466
