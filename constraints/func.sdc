# main clock
create_clock -name clk_main -period 8.316 [get_ports clk_main]
set_clock_uncertainty -setup 0.25 [get_clocks clk_main]
set_clock_uncertainty -hold 0.05 [get_clocks clk_main]

# control clock
create_clock -name clk_ctl -period 25.0 [get_ports clk_ctl]
set_clock_uncertainty -setup 0.75 [get_clocks clk_ctl]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# functional mode: the clock gates' test enable is low, so only the functional enable opens them
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_mode]

# drive, load and variation
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# front-end ports
set main_edge [at_mean_arrival clk_main]
set_input_delay {*}$main_edge -max 3.3 [get_ports fe_data*]
set_input_delay {*}$main_edge -min 0.0 [get_ports fe_data*]

# fast commands
set_input_delay {*}$main_edge -max 4.2 [get_ports {fc_strobe fc_cmd*}]
set_input_delay {*}$main_edge -min 0.0 [get_ports {fc_strobe fc_cmd*}]

# uplink
set_output_delay {*}$main_edge -max 3.7 [get_ports {up_data* up_frame}]
set_output_delay {*}$main_edge -min 0.0 [get_ports {up_data* up_frame}]

# control port
set ctl_edge [at_mean_arrival clk_ctl]
set_input_delay {*}$ctl_edge -max 10.0 [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_input_delay {*}$ctl_edge -min 0.0 [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_output_delay {*}$ctl_edge -max 10.0 [get_ports {ctl_ack ctl_rdata*}]
set_output_delay {*}$ctl_edge -min 0.0 [get_ports {ctl_ack ctl_rdata*}]

# control handshake between the clocks
# clk_main and clk_ctl are asynchronous. The request and acknowledge levels pass through two-flop
# synchronizers, and the address and data words stay fixed while the level that qualifies them is high. Each
# crossing is bounded to one main-clock period, which keeps the words ahead of their synchronized level, and
# has no hold check.
set_max_delay -ignore_clock_latency 8.316 -from [get_clocks clk_ctl] -to [get_clocks clk_main]
set_max_delay -ignore_clock_latency 8.316 -from [get_clocks clk_main] -to [get_clocks clk_ctl]
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_main]
set_false_path -hold -from [get_clocks clk_main] -to [get_clocks clk_ctl]

# resets
# rst_main_n and rst_ctl_n are asserted asynchronously and only clear reset synchronizers in this mode.
# Their release is bounded to one main-clock period and has no removal check, because the synchronizers take
# the metastability.
set_max_delay -ignore_clock_latency 8.316 -from [get_ports {rst_main_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_main_n rst_ctl_n}]

# scan ports
# The chains are stitched in the layout, and only from then on do scan_in and scan_out reach flip-flops. Chain
# data is ignored while scan_en is low, so the stitched ports are bounded to one main-clock period like
# asynchronous pins and have no hold check. Their budget applies in shift mode.
if {[llength [get_pins -of_objects [get_nets scan_in*]]]} {
  set_max_delay -ignore_clock_latency 8.316 -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay -ignore_clock_latency 8.316 -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}
