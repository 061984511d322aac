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

[[crossing]]
scheme = "other"
from = ["rst_main_n", "rst_ctl_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers in test, so a shift cannot reset the design"

[[crossing]]
scheme = "other"
from = ["fe_data*", "fc_strobe", "fc_cmd", "ctl_req", "ctl_we", "ctl_addr", "ctl_wdata"]
modes = ["shift"]
reason = "the functional inputs are idle while the chains shift; shift mode times scan_en, so their port registers' data paths are searched, and the constraints bound these pins to half the scan period without a clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_port.req_level", "u_ctl_regs.ack_level"]
reason = "levels of the four-phase control handshake, each taken into the other domain by sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_port.access_we", "u_ctl_port.access_addr", "u_ctl_port.access_wdata", "u_ctl_regs.access_rdata"]
reason = "held stable while the request level (or, for read data, the acknowledge level) is high, and used only after that level has been synchronized"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
