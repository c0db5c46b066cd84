include = "signoff/tarn_lane.limits.toml"
design = "designs/tarn_lane.json"

[files]
synth = "build/tarn_lane/synth/tarn_lane.v"
def = "build/tarn_lane/tarn_lane.final.def"
gds = "build/tarn_lane/tarn_lane.gds"

# the SRAMs stand in the top's RTL, which the partition's bench runs around it
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/tarn_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarn_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets of the partition, from its registered boundary: the top's
# lane-facing registers stand beside the pins, so a pin keeps most of the cycle.
# tap_load drives the enable of every tap register, so it has a budget of its own.
[[timing.port]]
name = "tap_load"
input_ns = [0.020, 0.500]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
