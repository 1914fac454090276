include = ["signoff/rtu.limits.toml", "signoff/rtu_feed.toml"]
design = "design.json"

[files]
synth = "build/rtu/results/asap7/rtu/base/1_2_yosys.v"
odb = "build/rtu/results/asap7/rtu/base/6_final.odb"
gds = "build/rtu/results/asap7/rtu/base/6_final.gds"

[[macro]]
name = "rtu_lane"
lef = "build/views/rtu_lane.lef"
gds = "build/rtu_lane/results/asap7/rtu_lane/base/6_final.gds"
lib = { slow = "build/views/rtu_lane_slow.lib", fast = "build/views/rtu_lane_fast.lib", typical = "build/views/rtu_lane_typical.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rtu_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rtu_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

[[allow]]
what = "constant_output"
names = ["isect_ray_data[21]", "isect_ray_data[22]", "isect_ray_data[23]", "hit_data[1]"]
reason = "reserved field of isect_ray_data, and the upper bit of the record kind, which has two values so far"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func", "bist"]
reason = "scan data is read only in shift; in func and bist every lane scan input reaches only SI pins whose scan enable is held low (scripts/check_scan_inputs.tcl), and the SDC times it for hold alone"
