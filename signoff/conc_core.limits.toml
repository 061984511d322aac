kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells as placed
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode
[[timing.clock]]
name = "clk_main"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "clk_main"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ctl"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.75]

# front-end ports
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 3.3]
against = "mean"

# fast commands
[[timing.port]]
name = "fc_*"
modes = ["func"]
input_ns = [0.0, 4.2]
against = "mean"

# control port
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

# uplink
[[timing.port]]
name = "up_*"
modes = ["func"]
output_ns = [0.0, 3.7]
against = "mean"

# scan ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# readout throughput at full occupancy
[[goal]]
figure = "bench_accept_khz"
min = 750

[[goal]]
figure = "bench_lost_packets"
max = 0

# window's last input word to its header at the uplink
[[goal]]
figure = "bench_max_header_latency"
max = 9

# outline fixed at RTL freeze: core 1984 by 1280 um, die 2004.16 by 1302.68 um,
# from 51% starting utilization of the area that the macros leave free
[[goal]]
figure = "die_area_um2"
max = 2611000

# a rectangle of about 1.5:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.4
max = 1.6
