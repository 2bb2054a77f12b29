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
