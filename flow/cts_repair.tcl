# Port delays count from the mean arrival at the registers, which the constraints find only
# once the tree is built, so they are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# scan inputs in shift
# The functional constraints keep no hold check on scan_in, while the shift mode times its hold
# from a minimum delay of 0 ns at the mean clock arrival. The check is put back for this repair,
# so the first flip-flop of every chain gets its hold delay too. The last chains belong to the
# clocks of SCAN_OWN_CLOCKS, the others to clk_main.
unset_path_exceptions -hold -from [get_ports scan_in*]
set chains [llength [get_ports scan_in*]]
set own_clocks $::env(SCAN_OWN_CLOCKS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock clk_main
  set own [expr {$chain - ($chains - [llength $own_clocks])}]
  if {$own >= 0} {
    set clock [lindex $own_clocks $own]
  }
  set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports "scan_in\[$chain\]"]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
