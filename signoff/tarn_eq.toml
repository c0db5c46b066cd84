include = ["signoff/tarn_eq.limits.toml", "signoff/tarn_eq.common.toml", "signoff/tarn_eq.benches.toml"]
design = "design.json"

[files]
synth = "build/tarn_eq/synth/tarn_eq.v"
def = "build/tarn_eq/tarn_eq.final.def"
gds = "build/tarn_eq/tarn_eq.gds"

