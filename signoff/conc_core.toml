include = "signoff/conc_core.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/conc_core.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/scan_ports.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_main_n", "rst_ctl_n"]
modes = ["func"]
reason = "outside reset pins, released through the reset synchronizers"
