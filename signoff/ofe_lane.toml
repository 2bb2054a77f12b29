include = "signoff/ofe_lane.limits.toml"
design = "designs/ofe_lane.json"

[files]
synth = "build/flow/ofe_lane/synth.v"
def = "build/flow/ofe_lane/6_final.def"
gds = "build/flow/ofe_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_lane.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ofe_lane.capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# Partition port budgets, with the neighbour's drive and load. The budgets of each mode are those of
# the rebudget from flat timing of that mode, port by port in the section of constraints/ofe_lane.<mode>.sdc
# that scripts/rebudget.py writes. Each entry holds its ports to the loosest budget among them; the scan
# ports keep the plan's 400 ps in func and 4 ns in shift and capture.
[[timing.port]]
name = ["clk", "scan_in*", "scan_en", "test_mode", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["in_valid", "in_data*", "cfg_*"]
modes = ["func"]
input_ns = [0.034, 0.194]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["rst_n", "vote_credit"]
modes = ["func"]
input_ns = [0.062, 0.514]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["idle", "in_credit", "vote_valid", "vote_data*"]
modes = ["func"]
output_ns = [0.0, 0.342]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["clk", "scan_in*", "scan_en", "test_mode", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["in_valid", "in_data*", "cfg_*"]
modes = ["shift"]
input_ns = [0.042, 0.199]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["rst_n", "vote_credit"]
modes = ["shift"]
input_ns = [0.082, 0.367]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["idle", "in_credit", "vote_valid", "vote_data*"]
modes = ["shift"]
output_ns = [0.111, 0.272]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["clk", "scan_in*", "scan_en", "test_mode", "scan_out*"]
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["in_valid", "in_data*", "cfg_*"]
modes = ["capture"]
input_ns = [0.042, 0.199]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["rst_n", "vote_credit"]
modes = ["capture"]
input_ns = [0.082, 0.367]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["idle", "in_credit", "vote_valid", "vote_data*"]
modes = ["capture"]
output_ns = [0.111, 0.272]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scan interface is declared alike at every level; this partition has no reset synchronizer or other test-mode logic"

# Lane hazards, each caught by its assertion
[[fault]]
patch = "tests/faults/ingress_credit_on_arrival.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/vote_credit_token.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_fifo_overrun.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_slot_short.patch"
fails = "bench"

# Mutant 94 of the release 1.1 draw: idle no longer waits for a word in the input register, so it reads
# 1 for one cycle after a word reaches an idle lane
[[fault]]
patch = "tests/faults/mutant_ofe_lane_94.patch"
command = "make lane-idle-bench"
says = "check idle_with_word failed"

# Mutant 17 of the seed 11 draw: the first level flag of the plane sums keeps its value through a
# reset, so a one-cycle reset in the middle of a window leaves a last slice that pops a result nobody
# counted and blocks the lane
[[fault]]
patch = "tests/faults/mutant_ofe_lane_17.patch"
command = "make lane-idle-bench"
says = "check idle_rise failed"

# Mutant 28 of the seed 11 draw: bit 2 of a held item's time reads 1 in the stall rule, so an item up
# to 4 ticks inside the rule waits for scrub passes
[[fault]]
patch = "tests/faults/mutant_ofe_lane_28.patch"
command = "make lane-idle-bench"
says = "check stall_fresh failed"

# The vote word in flight at a reset leaves again after it
[[fault]]
patch = "tests/faults/vote_valid_unreset.patch"
command = "make lane-idle-bench"
says = "check vote_after_reset failed"
