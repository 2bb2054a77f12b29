# Cartmel-OFE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift on every clock pin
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

# Event port
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Histogram port
[[timing.port]]
name = "hist_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Register port
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Sustained throughput of the four lanes, halo copies included
[[goal]]
figure = "bench_lane_mevents_per_s"
min = 666.0

# Outline of the 6:1 strip around the partitions at 52% utilization, frozen with the RTL: 757.62 x 126.36 um
[[goal]]
figure = "die_area_um2"
max = 95733

# East-west strip of 6:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 5.9
max = 6.1

# Sustained throughput of the four lanes on every seed of the throughput run, not only the workload's
[[goal]]
figure = "bench_lane_mevents_min_per_s"
min = 666.0
