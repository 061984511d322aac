# The model of a mode must give the layout's slack on the ports that the mode times.
set port_model [expr {[info exists ::env(VIEWS_MODEL)] ? $::env(VIEWS_MODEL) : "func"}]
if {$port_model eq "shift"} {
  set port_inputs {scan_en scan_in[0] scan_in[7]}
  set port_outputs {scan_out[0] scan_out[7]}
} else {
  set port_inputs {fe_data0[0] fe_data7[15] fc_strobe fc_cmd[0] ctl_req ctl_addr[0] ctl_wdata[0]}
  set port_outputs {up_frame up_data[0] ctl_ack ctl_rdata[0]}
}

# the same plain constraints for the layout and the model
proc port_constraints {} {
  if {$::port_model eq "shift"} {
    create_clock -name clk_main -period 40.0 [get_ports clk_main]
    create_clock -name clk_ctl -period 40.0 [get_ports clk_ctl]
    set_propagated_clock [all_clocks]
    set_case_analysis 1 [get_ports scan_mode]
    set_input_delay 0 -clock clk_main [get_ports {scan_en scan_in[0]}]
    set_input_delay 0 -clock clk_ctl [get_ports {scan_in[7]}]
    set_output_delay 0 -clock clk_main [get_ports {scan_out[0]}]
    set_output_delay 0 -clock clk_ctl [get_ports {scan_out[7]}]
    set_load 0.02 [all_outputs]
    return
  }
  create_clock -name clk_main -period 8.316 [get_ports clk_main]
  create_clock -name clk_ctl -period 25.0 [get_ports clk_ctl]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set_input_delay 0 -clock clk_main [get_ports {fe_data0[0] fe_data7[15] fc_strobe fc_cmd[0]}]
  set_input_delay 0 -clock clk_ctl [get_ports {ctl_req ctl_addr[0] ctl_wdata[0]}]
  set_output_delay 0 -clock clk_main [get_ports {up_frame up_data[0]}]
  set_output_delay 0 -clock clk_ctl [get_ports {ctl_ack ctl_rdata[0]}]
  set_load 0.02 [all_outputs]
}

proc port_slacks {} {
  set found {}
  foreach {side ports} [list -from $::port_inputs -to $::port_outputs] {
    foreach port $ports {
      foreach delay {max min} {
        set ends [find_timing_paths $side [get_ports $port] -path_delay $delay]
        dict set found "$port $delay" [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
      }
    }
  }
  return $found
}
