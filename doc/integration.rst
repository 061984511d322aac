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
their own. Either reset may be applied alone and clears registers of its own
domain only, and a control transfer that meets a reset either completes
before it or is carried out after it.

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

``make views`` writes the views of the final layout into
``build/views/conc_core/``, and ``make views-check`` reads each one back.
``make twoclass-views`` writes those of the two-class revision into
``build/views/conc_core_twoclass/``. Both revisions have the same outline,
pins and LEF pin shapes, so either can be placed in the same spot.

============================= =================================================
file                          contents
============================= =================================================
``conc_core.gds``             layout with the cells and macros it uses, top
                              cell ``conc_core``, 2004.16 by 1302.68 um
``conc_core.lef``             abstract with 215 signal pins, ``VDD`` and
                              ``VSS`` as TopMetal1 straps and antenna areas.
                              Metal1 to TopMetal1 are blocked over the outline
``conc_core.v``               netlist without filler cells
``conc_core.pg.v``            netlist with filler cells and supplies, for LVS
``conc_core_CORNER.lib``      timing model of the functional mode
``conc_core_CORNER.spef``     extracted parasitics
``conc_core_func.sdc``,       constraints of the functional and shift modes
``conc_core_shift.sdc``
``conc_core_pins.csv``        every pin shape: port, direction, side, order,
                              layer, centre in um
============================= =================================================

================= =================== ==================== ===============
corner            cells               SRAM macros          capacitance
================= =================== ==================== ===============
slow_1p08V_125C   1.08 V, 125 C       1.08 V, 125 C        extracted x 1.12
fast_1p32V_m40C   1.32 V, -40 C       1.32 V, -55 C        extracted x 0.88
================= =================== ==================== ===============

Each timing model holds the insertion delay of both clocks, the setup and
hold arcs of the inputs and the clock-to-output arcs. ``scan_en`` and
``scan_mode`` are held low, and the resets and ``scan_in`` have setup arcs
only. The models contain no input driver and no derate, so the chip must
apply its own derate to them.

The parasitics are extracted once, because the kit's extraction rules hold
one corner. Each file scales all capacitance through its ``*C_UNIT`` line,
which the reader must honour, and resistance is nominal.

The constraint files keep the sign-off's input driver, load and 5% derates.
Port budgets refer to a register clock pin at the mean clock arrival, so
the files apply to the block's netlist with its parasitics.

In the pin file, the north and south sides are counted from west to east
and the east and west sides from south to north. The supply straps have
side ``area``. Coordinates are measured from the lower-left corner of the
block.
