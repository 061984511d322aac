include = ["signoff/conc_core.limits.toml", "signoff/conc_core.common.toml"]
design = "build/eco/fe_mask/src/eco_twoclass.json"
patience = 3

[vars]
flow = "eco/spare/flow_twoclass"
start = "eco/fe_mask/flow_twoclass"
layout = "final"

[files]
synth = "build/eco/fe_mask/synth_twoclass/conc_core.v"
def = "build/$flow/results/$layout.def"
gds = "build/$flow/results/final.gds"

# release 1.2 adds spare cells to the front-end mask layout of this revision
[frozen]
start = "build/$start/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the spare cells go into free sites of the mask ECO's layout, and no cell of that layout moves"

# the spare stage's own targets, derived in doc/plan.rst (release 1.2)
[[goal]]
figure = "cells_added"
max = 1064

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 753
