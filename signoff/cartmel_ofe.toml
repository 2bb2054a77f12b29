include = "signoff/cartmel_ofe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/cartmel_ofe/synth.v"
def = "build/flow/cartmel_ofe/6_final.def"
gds = "build/flow/cartmel_ofe/6_final.gds"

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
from = ["u_reg_file.ack", "u_reg_port.req_q", "u_reg_port.u_core_up_sync.q"]
reason = "the four-phase request and acknowledge levels and the port's view of the core's serving level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_ack_sync.meta", "u_reg_port.u_ack_sync.q", "u_reg_port.u_core_up_sync.meta", "u_reg_port.u_core_up_sync.q", "u_reg_reset.meta", "u_reg_reset.synced"]
reason = "the register port reset clears its synchronizers and its reset stage at once and is released through u_reg_reset"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_reg_port.reset_n_q"]
reason = "the register port's reset stage is cleared by the port's synchronized reset, which reg_rst_n asserts at once through u_reg_reset's clear and u_reg_reset releases on a reg_clk edge, so the stage's clear is released synchronously to its clock; it is a single flop that holds the handshake and the request in reset for one more edge, not a synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reg_port.reset_n_q"]
to = ["u_reg_file.u_req_sync.meta"]
reason = "the register port's reset stage holds the request low from the moment reg_rst_n is asserted until the port logic has left reset, and reaches only the first stage of the core's request synchronizer, as the request does"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core_reset.synced", "u_reg_file.u_alive.q", "u_reg_file.u_serving.q"]
reason = "the core reset clears the request and port-view synchronizers and the copy of the core state that gates reg_ack at once; the core-alive level rises through a two-flop synchronizer into that copy, and the serving level into the handshake's copy, which only the register port reset clears"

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

# Faults in the polarity filter, caught by the block testbench
[[fault]]
patch = "tests/faults/polarity_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/polarity_swapped.patch"
fails = "bench"

# Histogram port hazard, caught by its assertion
[[fault]]
patch = "tests/faults/hist_out_margin.patch"
fails = "bench"

# Own checks of the whole sign-off. A fault on the layout damages the copy of a built file or patches
# the constraints, so that no new layout is needed.
[[fault]]
patch = "tests/faults/reg_ack_unreset.patch"
command = "make reset-sim"
says = "reg_ack is x"

[[fault]]
name = "scan_flop_bypassed"
build = "python3 tests/faults/skip_scan_flop.py"
command = "make scan-shift SCAN_LEVELS=ofe_lane"
says = "bits lost, added or wrong"
needs = ["build/flow/ofe_lane/9_eco.v"]

[[fault]]
patch = "tests/faults/clock_period_short.patch"
command = "make flat-timing"
says = "FLAT_TIMING FAIL func SS setup wns"
needs = ["build/flow/cartmel_ofe/9_eco.odb", "build/flow/ofe_lane/9_eco.odb", "build/flow/ofe_hist/9_eco.odb"]

[[fault]]
name = "hist_moved_east"
build = "python3 tests/faults/move_hist_east.py"
command = "make floorplan-check FLOORPLAN_LEVELS=cartmel_ofe"
says = "wider than 12.0 um"
needs = ["build/flow/cartmel_ofe/6_final.def"]

[[fault]]
name = "lane_clock_loaded"
build = "python3 tests/faults/load_lane_clock.py"
command = "make clock-report"
says = "over the partition budget"
needs = ["build/flow/cartmel_ofe/9_eco.odb", "build/flow/ofe_lane/9_eco.odb", "build/flow/ofe_hist/9_eco.odb",
         "build/flow/cartmel_ofe/9_eco.spef", "build/flow/ofe_lane/9_eco.spef", "build/flow/ofe_hist/9_eco.spef"]

[[fault]]
name = "lane_slvt_heavy"
build = "python3 tests/faults/lane_to_slvt.py"
command = "make slvt-share"
says = "SLVT_SHARE FAIL ofe_lane"
needs = ["build/flow/cartmel_ofe/6_final.def", "build/flow/ofe_lane/6_final.def", "build/flow/ofe_hist/6_final.def"]

[[fault]]
name = "hist_column_crowded"
build = "python3 tests/faults/crowd_hist_column.py"
command = "make column-density"
says = "full, over 80%"
needs = ["build/flow/ofe_hist/4_place.def"]

# Faults for the vote latency, register acknowledge, STATUS.IDLE and short reset checks of the testbench
[[fault]]
patch = "tests/faults/vote_link_stage_added.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reg_ack_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reg_ack_late_fall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/idle_filter_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_reset_word_not_held.patch"
fails = "bench"

# Faults for the vote path checker at the partition pins, run on the RTL
[[fault]]
name = "vote_link_stage_added_at_pins"
patch = "tests/faults/vote_link_stage_added.patch"
command = "make vote-path-rtl"
says = "vote path: a lane 0 vote is written 10 edges after leaving the lane"

[[fault]]
name = "xbar_pointer_held_at_pins"
patch = "tests/faults/xbar_pointer_held.patch"
command = "make vote-path-rtl"
says = "cycles without a pop, bound 9"

# Surviving mutant 5 of release 1.1: bank 2 leaves the request of the lane after the pointer out of the
# winner index, caught by the histogram's own testbench
[[fault]]
patch = "tests/faults/mutant_cartmel_ofe_5.patch"
command = "make hist-vote-bench"
says = "check silent order failed"

# Fault for the stall probe, which counts each lane's votes taken from a later slot
[[fault]]
patch = "tests/faults/xbar_lane_head_only.patch"
command = "make stall-probe"
says = "took no vote from a later slot"

# Surviving mutant 26 of the seed 11 draw: bank 1 of the crossbar clears its pointer out of reset, so the
# pointer stays on lane 0, caught by the histogram's own testbench
[[fault]]
patch = "tests/faults/mutant_cartmel_ofe_26.patch"
command = "make hist-vote-bench"
says = "check silent order failed"

# Surviving mutant 5 of the seed 11 draw: every scrub read marks its word as cancelled, so the scrub
# never writes back and a neighbour 2^16 ticks old reads as fresh, caught by the lane's own testbench
[[fault]]
patch = "tests/faults/mutant_cartmel_ofe_seed11_5.patch"
command = "make lane-idle-bench"
says = "check wrap_stale failed"

# Fault for the counter limits testbench (make counter-bench): the register counters stop at their limit
[[fault]]
patch = "tests/faults/counters_saturate.patch"
command = "make counter-bench"
says = "check EVENTS count failed"

# Surviving mutant 107 of the seed 11 draw: the router drops the event item written behind a map clear in
# the same cycle, so the lane gets whatever the FIFO entry held, caught by the router's own testbench
[[fault]]
patch = "tests/faults/mutant_cartmel_ofe_seed11_107.patch"
command = "make router-bench"
says = "check lane_word failed"

# Surviving mutant 110 of the seed 11 draw: the router's ready_q loses its reset, so ev_ready follows
# port_open through a reset, caught by the router's own testbench with port_open held high in reset
[[fault]]
patch = "tests/faults/mutant_cartmel_ofe_seed11_110.patch"
command = "make router-bench"
says = "check ready_in_reset failed"

# Surviving mutant 18 of the seed 11 draw: the first flop of the register port's core-alive synchronizer
# keeps its value through a core reset with no reg_clk edge inside it, so reg_ack rises before the core
# is out of reset, caught by the register port testbench
[[fault]]
patch = "tests/faults/mutant_cartmel_ofe_seed11_18.patch"
command = "make reg-port-bench"
says = "check ack_in_core_reset failed"

# Surviving mutant 28 of the seed 11 draw: any event write to a bank cancels the scrub write of the word
# being scrubbed there, so stale slots outlive every pass that meets an event, caught by the lane's own
# testbench
[[fault]]
patch = "tests/faults/mutant_cartmel_ofe_seed11_28.patch"
command = "make lane-idle-bench"
says = "check busy_wrap_stale failed"

# Surviving mutant 108 of the seed 11 draw: the first flop of the register port's reset synchronizer is
# stuck at 1, so that the port leaves its reset at the first reg_clk edge after reg_rst_n rises instead of
# the second, caught by the register port testbench, which watches that release
[[fault]]
patch = "tests/faults/mutant_cartmel_ofe_seed11_108.patch"
command = "make reg-port-bench REG_PORT_RUNS=port_resets"
says = "check port_reset_release failed"

# Surviving mutant 31 of the seed 11 draw: the map takes an item in the cycle after a clear or a scrub
# pass ends, one cycle before the RTL does, which the specification allows; caught by the lane trace
# testbench, which compares the lane's outputs cycle by cycle with records from the frozen RTL
[[fault]]
patch = "tests/faults/mutant_cartmel_ofe_seed11_31.patch"
command = "make lane-trace-bench"
says = "outputs differ from the record"
