include = ["signoff/conc_core.limits.toml", "signoff/conc_core.common.toml"]
design = "design.json"
patience = 3

[vars]
flow = "flow"
layout = "final"

[files]
synth = "build/synth/conc_core.v"
def = "build/$flow/results/$layout.def"
gds = "build/$flow/results/final.gds"
