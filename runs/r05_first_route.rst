r05: first routed layout and the whole sign-off run
===================================================

The floorplan of r04 (62 um channels kept for their macros) was taken
through the flow's own clock tree, global and detailed routing and the GDS
merge, and the whole sign-off ran on it in both modes at the three corners
(``signoff run signoff/conc_core.toml --record``).

Detailed routing converged in eight iterations to no violation:

.. code-block:: text

   route__drc_errors__iter:0 2590, iter:1 766, iter:2 593, iter:3 467,
   iter:4 140, iter:5 92, iter:6 63, iter:7 50, iter:8 0

==========================  ========================================
figure                      value
==========================  ========================================
standard cells              30,853
standard-cell area          605,549 um² (48.4% of the free core)
setup WNS, flow's report    +0.95 ns
hold WNS, flow's report     +0.06 ns
power, workload             45.6 mW
static IR drop, VDD         0.15%
==========================  ========================================

Every check that needs the layout passed except slack, and the DRC deck was
still running its extra rules when the next layout was started (see below):
placement, structure, grid, antenna, parasitics, electrical, corners,
crossings, macros, equiv, rtl, gatesim, clocks, power, ir, routing and lvs
passed. The slack check failed on hold in the shift mode only:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.11526 ns (at least 0), scan_in[4] to
     u_ctl_regs.count[4][6]$_DFF_PP0_/SCD; 7 of 12650 endpoints miss

The functional constraints, which the flow repairs against, keep no hold
check on ``scan_in``, while the shift mode times it from a minimum input
delay of 0 ns at the mean clock arrival. The first flip-flop of each chain,
clocked later than the mean, then misses hold. The flow's repair after the
clock tree now puts that check back for its own use (``flow/cts_repair.tcl``),
and the next layout meets hold in both modes.

The flow's tree was not the designed one. Measured by
``scripts/clock_report.tcl`` over all 5,894 sinks, macro clock pins
included, it gave 3.74 ns of insertion delay and 1.11 ns of skew, against
3.0 and 0.6 ns. That led to r06.
