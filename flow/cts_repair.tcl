# Port delays count from the mean arrival at the registers, which the constraints find only
# once the tree is built, so they are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
