# setup repair before detailed placement
# The flow would first repair setup after the clock tree. Long wires across the spine and the
# north band are buffered here already, so the placed timing shows what the tree starts from.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
