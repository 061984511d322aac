# main clock port
# both clock ports carry the 25 MHz scan clock from the tester
create_clock -name clk_main -period 40.0 [get_ports clk_main]
set_clock_uncertainty -setup 0.25 [get_clocks clk_main]
set_clock_uncertainty -hold 0.05 [get_clocks clk_main]

# control clock port
create_clock -name clk_ctl -period 40.0 [get_ports clk_ctl]
set_clock_uncertainty -setup 0.75 [get_clocks clk_ctl]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# scan_en is timed as a port of both clocks (scan_ports.sdc), since the switch from shift to
# capture rests on its budget, so this mode times the functional paths too.
# scan_mode bypasses the reset synchronizers, so a shift cannot reset the design.
set_case_analysis 1 [get_ports scan_mode]

# drive, load and variation
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# functional ports
# The functional pins are idle while the chains shift and have no budget in this mode. They are bounded like
# asynchronous pins to half the scan period, so that every path stays timed, and have no hold check.
set functional_inputs [get_ports {fe_data* fc_strobe fc_cmd* ctl_req ctl_we ctl_addr* ctl_wdata*}]
set functional_outputs [get_ports {up_data* up_frame ctl_ack ctl_rdata*}]
set_max_delay -ignore_clock_latency 20.0 -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay -ignore_clock_latency 20.0 -to $functional_outputs
set_false_path -hold -to $functional_outputs

# functional crossings
# The clk_ctl flip-flops shift on a chain of their own, so no shift path crosses between the clock trees.
# The functional crossings carry nothing during a shift and keep the bound of functional mode without a
# hold check. The bound starts at the registers, because scan_en has a budget on each clock and its
# path against the other clock is an ordinary setup check of the one tester clock.
set_max_delay -ignore_clock_latency 8.316 -from [all_registers -clock clk_ctl] -to [get_clocks clk_main]
set_max_delay -ignore_clock_latency 8.316 -from [all_registers -clock clk_main] -to [get_clocks clk_ctl]
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_main]
set_false_path -hold -from [get_clocks clk_main] -to [get_clocks clk_ctl]

# resets
# With the synchronizers bypassed, rst_main_n and rst_ctl_n reach every flip-flop's asynchronous clear. The
# tester holds them released during a shift, so their release is bounded to half the scan period and has no
# removal check.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_main_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_main_n rst_ctl_n}]
