include = ["signoff/conc_core.limits.toml", "signoff/conc_core.common.toml"]
design = "design_twoclass.json"
patience = 3

[vars]
flow = "flow_twoclass"
base = "flow"
layout = "final"

[files]
synth = "build/synth_twoclass/conc_core.v"
def = "build/$flow/results/$layout.def"
gds = "build/$flow/results/final.gds"

# the second revision keeps the base's outline and pins
[frozen]
start = "build/$base/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the two-class revision is laid out in the base's floorplan; macro places and the grid are compared by scripts/compare_layouts.py"
