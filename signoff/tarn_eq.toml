include = "signoff/tarn_eq.limits.toml"
design = "design.json"

[files]
synth = "build/tarn_eq/synth/tarn_eq.v"
def = "build/tarn_eq/tarn_eq.final.def"
gds = "build/tarn_eq/tarn_eq.gds"

[[mode]]
name = "func"
sdc = ["constraints/tarn_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarn_eq.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "tarn_lane"
lef = "build/tarn_lane/views/tarn_lane.lef"
gds = "build/tarn_lane/views/tarn_lane.gds"
lib = { slow = "build/tarn_lane/views/tarn_lane_slow.lib", fast = "build/tarn_lane/views/tarn_lane_fast.lib", typical = "build/tarn_lane/views/tarn_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
