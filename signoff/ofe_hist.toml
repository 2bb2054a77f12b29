include = "signoff/ofe_hist.limits.toml"
design = "designs/ofe_hist.json"

[files]
synth = "build/flow/ofe_hist/synth.v"
def = "build/flow/ofe_hist/6_final.def"
gds = "build/flow/ofe_hist/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofe_hist.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_hist.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ofe_hist.capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# Partition port budgets, with the neighbour's drive and load. The budgets of each mode are those of
# the rebudget from flat timing of that mode, port by port in the section of constraints/ofe_hist.<mode>.sdc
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
name = ["rst_n"]
modes = ["func"]
input_ns = [0.244, 0.603]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.044, 0.186]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote0_valid", "vote0_data*"]
modes = ["func"]
input_ns = [0.203, 0.342]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote1_valid", "vote1_data*"]
modes = ["func"]
input_ns = [0.136, 0.317]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote2_valid", "vote2_data*"]
modes = ["func"]
input_ns = [0.103, 0.189]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote3_valid", "vote3_data*"]
modes = ["func"]
input_ns = [0.110, 0.273]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["idle", "vote*_credit", "out_valid", "out_last", "out_data*"]
modes = ["func"]
output_ns = [0.034, 0.122]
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
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.273, 0.63]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["out_ready"]
modes = ["shift"]
input_ns = [0.039, 0.191]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote0_valid", "vote0_data*"]
modes = ["shift"]
input_ns = [0.195, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote1_valid", "vote1_data*"]
modes = ["shift"]
input_ns = [0.124, 0.323]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote2_valid", "vote2_data*"]
modes = ["shift"]
input_ns = [0.091, 0.213]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote3_valid", "vote3_data*"]
modes = ["shift"]
input_ns = [0.115, 0.269]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["idle", "vote*_credit", "out_valid", "out_last", "out_data*"]
modes = ["shift"]
output_ns = [0.08, 0.152]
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
name = ["rst_n"]
modes = ["capture"]
input_ns = [0.273, 0.63]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["out_ready"]
modes = ["capture"]
input_ns = [0.039, 0.191]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote0_valid", "vote0_data*"]
modes = ["capture"]
input_ns = [0.195, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote1_valid", "vote1_data*"]
modes = ["capture"]
input_ns = [0.124, 0.323]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote2_valid", "vote2_data*"]
modes = ["capture"]
input_ns = [0.091, 0.213]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote3_valid", "vote3_data*"]
modes = ["capture"]
input_ns = [0.115, 0.269]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["idle", "vote*_credit", "out_valid", "out_last", "out_data*"]
modes = ["capture"]
output_ns = [0.08, 0.152]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scan interface is declared alike at every level; this partition has no reset synchronizer or other test-mode logic"

# Histogram hazards, each caught by its assertion
[[fault]]
patch = "tests/faults/vote_queue_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/xbar_pops_empty.patch"
fails = "bench"

# The testbench's histogram comparison catches this one, since no assertion watches the window barrier
[[fault]]
patch = "tests/faults/window_barrier_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_ready_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_ready_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drain_over_issue.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/vote_stage_added.patch"
fails = "bench"

# Fault for the crossbar wait checks
[[fault]]
patch = "tests/faults/xbar_pointer_held.patch"
fails = "bench"

# Faults of the vote slots: a vote counted twice, a vote lost, a queue never granted and a vote taken
# past its window end
[[fault]]
patch = "tests/faults/xbar_late_grant_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/xbar_pops_losers.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/xbar_offers_full_queues.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/xbar_passes_window.patch"
fails = "bench"

# Faults for the checks of the histogram's own testbench (make hist-vote-bench), each named by the
# check that it must fail
[[fault]]
patch = "tests/faults/bank_counter_wraps.patch"
command = "make hist-vote-bench"
says = "check scoreboard failed"

[[fault]]
patch = "tests/faults/drain_last_early.patch"
command = "make hist-vote-bench"
says = "check drain failed"

[[fault]]
patch = "tests/faults/drain_ready_unregistered.patch"
command = "make hist-vote-bench"
says = "check ready rule failed"

[[fault]]
patch = "tests/faults/rx_pop_without_credit.patch"
command = "make hist-vote-bench"
says = "check wait failed"

[[fault]]
patch = "tests/faults/bank_rest_long.patch"
command = "make hist-vote-bench"
says = "check wait failed"

[[fault]]
patch = "tests/faults/rx_credit_late.patch"
command = "make hist-vote-bench"
says = "check latency failed"

[[fault]]
patch = "tests/faults/hist_credit_crossed.patch"
command = "make hist-vote-bench"
says = "check credit count failed"

[[fault]]
patch = "tests/faults/xbar_pointer_stuck_bank5.patch"
command = "make hist-vote-bench"
says = "check order failed"

[[fault]]
patch = "tests/faults/xbar_pointer_to_winner.patch"
command = "make hist-vote-bench"
says = "check order failed"

[[fault]]
patch = "tests/faults/xbar_pointer_reset_lane1.patch"
command = "make hist-vote-bench"
says = "check order failed"

[[fault]]
patch = "tests/faults/xbar_pointer_held_contended.patch"
command = "make hist-vote-bench"
says = "check order failed"

[[fault]]
patch = "tests/faults/xbar_offer_past_window.patch"
command = "make hist-vote-bench"
says = "check scoreboard failed"

[[fault]]
patch = "tests/faults/xbar_slot_one_first.patch"
command = "make hist-vote-bench"
says = "check credit timing failed"

# Surviving mutants of release 1.1, each answered by a check of the histogram's own testbench
# Mutant 5: banks_ready stuck at 1 in the idle term
[[fault]]
patch = "tests/faults/mutant_ofe_hist_5.patch"
command = "make hist-vote-bench"
says = "check idle clear failed"

# Mutant 15: bank 7 adds 3 instead of 2 to the pointer for the winner index
[[fault]]
patch = "tests/faults/mutant_ofe_hist_15.patch"
command = "make hist-vote-bench"
says = "check silent order failed"

# Mutant 23: the queues' empty flag ignores lane 0's port register
[[fault]]
patch = "tests/faults/mutant_ofe_hist_23.patch"
command = "make hist-vote-bench"
says = "check idle vote failed"

# Mutant 29: bank 0's winner index with bit 1 stuck at 1 when the lane after the pointer is silent
[[fault]]
patch = "tests/faults/mutant_ofe_hist_29.patch"
command = "make hist-vote-bench"
says = "check silent order failed"

# Mutant 106 of the seed 11 draw: the queues' empty flag ignores every lane's port register
[[fault]]
patch = "tests/faults/mutant_ofe_hist_106.patch"
command = "make hist-vote-bench"
says = "check idle vote failed"

# Fault for the counter limits testbench (make counter-bench): one counter of eight wraps past 65,535,
# which no run of the block's or the histogram's own testbench drives to the limit
[[fault]]
patch = "tests/faults/bank_speed7_wraps.patch"
command = "make counter-bench"
says = "check write failed"
