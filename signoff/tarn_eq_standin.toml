# A stand-in for the top's coverage and mutants, which the sign-off command
# cannot measure while five runs of the locked testbench fail (pending list).
# It runs the seven locked runs that pass and the added benches, and is no
# sign-off: its figures are reported as the stand-in's.
include = ["signoff/tarn_eq.limits.toml", "signoff/tarn_eq.common.toml", "signoff/tarn_eq.benches.toml"]
design = "build/standin/tarn_eq.json"

# dsp_rst_n alone with reports queued, seen at the ports only; it stands in
# for the reset runs that the stand-in leaves out
[[extra_bench]]
top = "reset_flush_tb"
files = ["tests/resets/reset_flush_tb.sv"]
plusargs = ["+test=flush"]

# the phantom-report sweep of dsp_rst_n alone, seen at the ports only
[[extra_bench]]
top = "reset_phantom_tb"
files = ["tests/resets/reset_phantom_tb.sv"]
plusargs = ["+test=phantom"]
