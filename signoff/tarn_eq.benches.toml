# the clamped bit's five runs (specification, Reports)
[[extra_bench]]
top = "clamp_tb"
files = ["tests/clamp/clamp_tb.sv"]
plusargs = ["+test=bounds", "+test=dropped", "+test=full", "+test=shift", "+test=last"]

