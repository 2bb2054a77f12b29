include = "signoff/cartmel_ofe.limits.toml"
name = "cartmel_ofe_eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/flow/cartmel_ofe_eco/synth.v"
def = "build/flow/cartmel_ofe_eco/6_final.def"
gds = "build/flow/cartmel_ofe_eco/6_final.gds"

# The release 1.2 layout of the top is the start. Its ports, pins, outline, placement and clock tree
# stay, but for the exceptions below.
[frozen]
start = "build/flow/cartmel_ofe/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_file.cfg_polarity*",
          "_16190_", "_16198_", "_16199_", "_16205_", "_16211_", "_16212_", "_16213_", "_16219_", "_16222_", "_16223_",
          "_16224_", "_16225_", "_16226_", "_16227_", "_26171_", "_26226_", "_26680_", "_26681_", "_26682_", "_26683_",
          "_26684_", "_26685_", "hold6987", "load_slew4267", "rebuffer15", "rebuffer2713"]
reason = "the POLARITY register's two flops join the clock tree; the other names are the gates, repair buffers and a hold cell of the replaced cones (u_reg_file.rejected_q, ack_rdata[0] and [1], u_router.skid_data_q[51] and [103]), which drive nothing once the copied cones feed those registers and are swept"

[[mode]]
name = "func"
sdc = ["constraints/cartmel_ofe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cartmel_ofe.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cartmel_ofe.capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "ofe_lane"
lef = "build/flow/ofe_lane/ofe_lane.lef"
gds = "build/flow/ofe_lane/6_final.gds"
lib = { slow = "build/flow/ofe_lane/ofe_lane_SS.lib", typical = "build/flow/ofe_lane/ofe_lane_TT.lib", fast = "build/flow/ofe_lane/ofe_lane_FF.lib" }

[[macro]]
name = "ofe_hist"
lef = "build/flow/ofe_hist/ofe_hist.lef"
gds = "build/flow/ofe_hist/6_final.gds"
lib = { slow = "build/flow/ofe_hist/ofe_hist_SS.lib", typical = "build/flow/ofe_hist/ofe_hist_TT.lib", fast = "build/flow/ofe_hist/ofe_hist_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# Partition and block port budgets outside the locked ones, with the neighbour's drive and load
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[allow]]
what = "unread_input"
names = ["ev_data[32]", "ev_data[41]"]
reason = "events are binned 2x2 onto the 160x160 grid, so the lowest bit of x and of y is not used"

[[allow]]
what = "unread_input"
names = ["ev_data[51]", "ev_data[52]", "ev_data[53]", "ev_data[54]", "ev_data[55]", "ev_data[56]", "ev_data[57]", "ev_data[58]", "ev_data[59]", "ev_data[60]", "ev_data[61]"]
reason = "bits 61 to 51 of an event word are specified as zero and are not checked"

[[allow]]
what = "unread_input"
names = ["reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field is wider than 15 bits, so the high write-data bits are ignored"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ack", "u_reg_port.req_q"]
reason = "the four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_ack_sync.meta", "u_reg_port.u_ack_sync.q", "u_reg_reset.meta", "u_reg_reset.synced", "u_reg_port.reset_n_q"]
reason = "the register port reset clears its synchronizers at once and is released through u_reg_reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core_reset.synced", "u_reg_file.u_alive.q"]
reason = "the core reset clears the request synchronizer and the register port's copy of the core state at once; the core-alive level rises through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_q", "u_reg_port.wdata_q", "u_reg_port.we_q"]
reason = "address, write data and direction are held from before the request rises until its acknowledge is seen, and the core uses them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.ack_rdata"]
reason = "read data are held while the acknowledge is up, and the port registers them only once the synchronized acknowledge has risen"

# Resets in capture
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["capture"]
reason = "with test_mode at 1 each reset synchronizer passes its pin through, so in capture the tester drives the clear of every reset stage and synchronizer straight from rst_n and reg_rst_n, and times their release itself"

# Size of the ECO, from the cones that the change copies: 93 gates and 2 flops in the patched netlist.
# Repair may add half as many again; the sweep removes at most as many start gates as the cones hold.
# Every start cell keeps its place. A start cell changes only to a faster threshold of the same
# footprint, where it launches a near-critical path that the change's wires slowed, at most five.
[[goal]]
figure = "cells_added"
max = 143

[[goal]]
figure = "cells_removed"
max = 95

[[goal]]
figure = "cells_resized"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# Faults in the new logic, each planted in the patch and caught by the patched testbench
[[fault]]
patch = "tests/faults/eco_polarity_ignored.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_polarity_swapped.patch"
build = "make eco-source"
fails = "bench"
