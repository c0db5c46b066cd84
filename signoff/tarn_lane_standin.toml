# A stand-in for the lane's coverage and mutants, which the sign-off command
# cannot measure while five runs of the locked testbench fail (pending list).
# It runs the seven locked runs that pass around the whole top, and is no
# sign-off: its figures are reported as the stand-in's.
include = "signoff/tarn_lane.limits.toml"
design = "build/standin/tarn_lane.json"

[[macro]]
name = "fakeram_256x128"
