Integration notes
=================

``conc_core`` is a hard block with one flat level. Its ports, registers and
timing budgets are given in :doc:`interface` and its function in
:doc:`plan`. This page collects what the chip needs to place and connect it.

Clocks and resets
-----------------

``clk_main`` (120.24 MHz) must be three times the crossing clock and in
phase with ``fc_strobe``, which is high in the first ``clk_main`` cycle of
every crossing. ``clk_ctl`` (40 MHz) may have any phase and frequency
relation to ``clk_main`` up to 40 MHz. Both resets are active low and may be
asserted asynchronously. Each is released inside the block through a
two-stage synchronizer, so the chip's reset sources need no synchronizer of
their own. Either reset may be applied alone, and a control transfer that
meets a reset is repeated after it.

The block's port budgets count from the mean arrival of its own clock tree
at the port registers, so the chip's clock tree must balance to that
arrival: ``clk_main`` has an insertion delay of at most 3.0 ns inside the
block.

Placement and pins
------------------

The block's outline and its pin positions are fixed at RTL freeze, and the
final revision keeps them. ``clk_main`` enters at the southwest corner, the
front-end ports lie on the north edge in chip order from the west, the
uplink lies at the top of the east edge, and the fast-command, control,
reset and scan ports lie on the south edge. The block uses Metal1 to Metal5
for signals and Metal5 and TopMetal1 for its grid. TopMetal2 is free for
the chip.

Power
-----

``VDD`` and ``VSS`` are the vertical TopMetal1 straps of the block's grid,
2.2 um wide every 75.6 um. The chip's grid should connect to every strap
from TopMetal2. The SRAM macros' array and periphery supplies are joined to
``VDD`` inside the block. The block's static drop limit is 3% of the supply
per rail, and the chip's own drop down to the TopMetal1 straps comes on top
of it.

Test
----

With ``scan_mode`` and ``scan_en`` high, ``scan_in[k]`` shifts into chain
*k* and ``scan_out[k]`` leaves it. Chains 0 to 6 are clocked by
``clk_main`` and chain 7 by ``clk_ctl``, and both clock ports carry the
25 MHz scan clock in shift mode. ``scan_mode`` bypasses the reset
synchronizers, so the resets act directly while it is high. In functional
use ``scan_en``, ``scan_mode`` and ``scan_in`` must be held low.

Hand-off views
--------------

GDS, LEF, Liberty, netlist, SPEF, SDC and pin order are to be handed over
from the signed-off layout. None is released yet, because the layout is not
routed.
