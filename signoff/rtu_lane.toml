include = "signoff/rtu_lane.limits.toml"
design = "designs/rtu_lane.json"

[files]
synth = "build/rtu_lane/results/asap7/rtu_lane/base/1_2_yosys.v"
odb = "build/rtu_lane/results/asap7/rtu_lane/base/6_final.odb"
gds = "build/rtu_lane/results/asap7/rtu_lane/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# the ray store's macro, for the bench of the whole unit around the lane
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rtu_lane_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rtu_lane_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_lane_shift.sdc"]

# the lane's share of each budget: 65% of the period outside the lane
[[timing.port]]
name = "*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"
