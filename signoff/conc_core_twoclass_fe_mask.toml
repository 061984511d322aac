include = ["signoff/conc_core.limits.toml", "signoff/conc_core.common.toml"]
design = "build/eco/fe_mask/src/eco_twoclass.json"
patience = 3

[vars]
flow = "eco/fe_mask/flow_twoclass"
release = "flow_twoclass"
layout = "final"

[files]
synth = "build/eco/fe_mask/synth_twoclass/conc_core.v"
def = "build/$flow/results/$layout.def"
gds = "build/$flow/results/final.gds"

# release 1.1 is an ECO on the routed release 1.0 layout of this revision
[frozen]
start = "build/$release/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the front-end mask is added in free sites of the released layout, and no released cell moves; the repair keeps release 1.0's useful-skew buffers in front of u_readout.length_held[3], because removing the first one would cost more setup slack than the register has (runs/r23)"

# the ECO's own budgets, derived in doc/plan.rst (release 1.1)
[[goal]]
figure = "cells_added"
max = 359

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 808
