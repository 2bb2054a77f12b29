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

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# Partition port budgets, with the neighbour's drive and load. The functional budgets are those of the
# rebudget from flat timing, port by port in the section of constraints/ofe_hist.func.sdc that
# scripts/rebudget.py writes; "*" is the loosest of them and of the scan ports' 400 ps, and the
# entries after it hold each interface to its own loosest budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.124, 0.4]
output_ns = [0.0, 0.329]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["vote*_valid", "vote*_data*", "out_ready"]
modes = ["func"]
input_ns = [0.103, 0.455]

[[timing.port]]
name = ["idle", "vote*_credit"]
modes = ["func"]
output_ns = [0.0, 0.417]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scan interface is declared alike at every level; this partition has no reset synchronizer or other test-mode logic"
