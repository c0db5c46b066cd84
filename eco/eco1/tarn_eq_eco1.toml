include = ["signoff/tarn_eq.limits.toml", "signoff/tarn_eq.common.toml"]
design = "eco/eco1/design.json"

[[extra_bench]]
top = "eco1_tb"
files = ["tests/eco1/eco1_tb.sv"]
plusargs = ["+test=bounds", "+test=dropped", "+test=full", "+test=shift", "+test=last"]

# the top after ECO 1, made in metal on the base's spare cells; equivalence
# is against the patched RTL, synthesized as the base was
[files]
synth = "build/eco1/synth/tarn_eq.v"
def = "build/tarn_eq_eco1/tarn_eq.final.def"
gds = "build/tarn_eq_eco1/tarn_eq.gds"

[frozen]
start = "build/tarn_eq/tarn_eq.final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "ECO 1 is a metal-only change: every cell of the base, fill included, stays where it was, and the spares take the new logic"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan makes 85 connections, and the router may take up a neighbour of each
# to clear a rule. On a trial base it took up 2.7 times the nets it was given.
[[goal]]
figure = "nets_rerouted"
max = 400
