source /opt/signoff/sdc.tcl

# chains 0 to 6 hold the clk_main flip-flops and chain 7 the clk_ctl ones
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# main-clock chains
set main_edge [at_mean_arrival clk_main]
set_input_delay {*}$main_edge -max 10.0 $main_scan_in
set_input_delay {*}$main_edge -min 0.0 $main_scan_in
set_output_delay {*}$main_edge -max 10.0 $main_scan_out
set_output_delay {*}$main_edge -min 0.0 $main_scan_out

# control-clock chain
set ctl_edge [at_mean_arrival clk_ctl]
set_input_delay {*}$ctl_edge -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ctl_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctl_edge -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ctl_edge -min 0.0 [get_ports {scan_out[7]}]

# scan enable
# It reaches the scan enables and clock gates of both trees, so it has its budget on each clock.
set_input_delay {*}$main_edge -max 10.0 [get_ports scan_en]
set_input_delay {*}$main_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$ctl_edge -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ctl_edge -min 0.0 -add_delay [get_ports scan_en]
