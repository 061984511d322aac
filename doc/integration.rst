Integration notes
=================

``conc_core`` is a hard block with one flat level. Its ports, registers and
timing budgets are given in :doc:`interface` and its function in
:doc:`plan`. This page collects what the chip needs to place and connect it.

Revisions
---------

The block comes in two revisions with the same outline, macro places, pins,
pin order and grid (``make compare-floorplans`` on the placed and
``make compare-routed`` on the final layouts, and ``make compare-release``
against release 1.0's placement, run r25). The chip takes one of them by
its GDS, abstract, netlist and timing views, which have the same cell name
``conc_core`` and the same ports, so nothing else in the chip changes. The
base revision (``VERSION`` ``0x0102``) ships until the two-class thresholds
are approved, and the two-class revision (``VERSION`` ``0x0202``) then
replaces it.

=================================  ===================  ==================================
difference                         base                 two-class
=================================  ===================  ==================================
``VERSION``                        ``0x0102``           ``0x0202``
``CLASS_LOW``, ``CLASS_HIGH``      reserved, read 0     thresholds, reset ``0xFFFF``
``HIGH_DROPS[c]`` (``0x20+c``)     reserved, read 0     high-class drops of chip *c*
frame header bit 9                 0                    1 (high-class stubs first)
window order and truncation        window order         high class first, low class
                                                        dropped first
=================================  ===================  ==================================

With the thresholds at their reset value every stub is high class, so the
two-class revision's uplink equals the base's except for header bit 9.

Release 1.3 holds the front-end mask (``FE_MASK`` at ``0x03``), which
releases 1.1 and 1.2 added as an ECO, and is laid out again in both
revisions. Its pins, outline and grid equal release 1.0's, but its GDS,
netlist, parasitics and timing views replace those of every earlier release
whole. Software that never writes ``FE_MASK`` sees the release 1.0
behaviour apart from ``VERSION`` and the two changes after a ``clk_main``
reset in :doc:`interface`.

Clocks and resets
-----------------

``clk_main`` (120.24 MHz) must be three times the crossing clock and in
phase with ``fc_strobe``, which is high in the first ``clk_main`` cycle of
every crossing. ``clk_ctl`` (40 MHz) may run at 10 to 40 MHz with any phase
to ``clk_main``, because the ``clk_main`` side's hold-off after its reset
covers an acknowledge of up to two ``clk_ctl`` periods of 100 ns. Both resets are active low and may be
asserted asynchronously. Each is released inside the block through a
two-stage synchronizer, so the chip's reset sources need no synchronizer of
their own. Either reset may be applied alone and clears registers of its own
domain only, and a control transfer that meets a reset either completes
before it or is carried out after it.

The block's port budgets count from the mean arrival of its own clock tree
at the port registers, so the chip's clock tree must balance to that
arrival. For balancing with the receivers and the serializer, the slow
corner gives on the final layouts (``scripts/clock_report.tcl``, run r25):

==========  =====================  ===========  ===========  =====================
revision    latest sink            earliest     skew         macro clock pins
==========  =====================  ===========  ===========  =====================
base        2.464 ns               2.193 ns     0.270 ns     2.224 to 2.464 ns
two-class   2.721 ns               2.338 ns     0.383 ns     2.435 to 2.626 ns
==========  =====================  ===========  ===========  =====================

The timing models carry the insertion delay of both clocks at each corner.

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
from TopMetal2, which the block leaves free. The SRAM macros' array and
periphery supplies are joined to ``VDD`` inside the block. The static drop
limit of 3% per rail is shared between the block and the chip, because
their drops add. The block's own drop from its TopMetal1 straps to the cells
is 1.9 mV (0.16%) in the base at 46.5 mW and 2.1 mV (0.17%) in the
two-class revision at 54.6 mW (run r25), with the TopMetal1 straps held at
the supply. The block therefore takes less than a tenth of the 3% budget,
and the chip's grid may drop up to 2.8% of the supply (30 mV at 1.08 V)
down to the straps.

Test
----

With ``scan_mode`` and ``scan_en`` high, ``scan_in[k]`` shifts into chain
*k* and ``scan_out[k]`` leaves it. Chains 0 to 6 are clocked by
``clk_main`` and chain 7 by ``clk_ctl``, and both clock ports carry the
25 MHz scan clock in shift mode. ``scan_mode`` bypasses the reset
synchronizers, so the resets act directly while it is high. In functional
use ``scan_en``, ``scan_mode`` and ``scan_in`` must be held low.

Netlists against the RTL
------------------------

The sign-off's RTL check proves most compare points of the final netlist
against the RTL and leaves the rest to 20,000 random cycles: 409 of 20,877
in the base and 470 of 21,594 in the two-class revision (run r25). They are
registers of the two compaction networks (``u_readout.packet_body`` and
``length_held``, and ``u_stub_window.dense_body`` and ``dense_end``), whose
cones of some 2,600 gates over 450 inputs it cannot decide in its time,
and in the two-class revision also 58 registers of the window list and its
drop counts (``u_stub_window.list``, ``pushed_drops`` and
``window_fill``). The proof is
closed in two steps instead: the equivalence check proves the synthesized
netlist equal to the RTL in full (``make equivalence``), and the
sign-off's netlist check proves the final netlist equal to the synthesized
one. The equivalence check run on the final netlist directly gives no
answer, because the clock tree step copies clock gates that have no
partner in the RTL.

Hand-off views
--------------

``make views`` writes the views of both final layouts into
``build/views/conc_core/`` and ``build/views/conc_core_twoclass/``, and
``make views-check`` reads each one back: the GDS, abstract and pin file
against each other, the abstract placed and routed to in a small chip, and
each timing model's port slacks against the layout netlist with that
corner's parasitics. Both revisions have the same outline, pins and LEF pin
shapes, and their pin files are identical, so either can be placed in the
same spot. Their abstracts differ only in the antenna areas of the pins.

=============================== =================================================
file                            contents
=============================== =================================================
``conc_core.gds``               layout with the cells and macros it uses, top
                                cell ``conc_core``, 2004.16 by 1302.68 um
``conc_core.lef``               abstract with 215 signal pins, ``VDD`` and
                                ``VSS`` as TopMetal1 straps and antenna areas.
                                Metal1 to TopMetal1 are blocked over the outline
``conc_core.v``                 netlist without filler cells
``conc_core.pg.v``              netlist with filler cells and supplies, for LVS
``conc_core_CORNER.lib``        timing model of the functional mode
``conc_core_shift_CORNER.lib``  timing model of the shift mode, with the arcs
                                of ``scan_en``
``conc_core_CORNER.spef``       extracted parasitics
``conc_core_func.sdc``,         constraints of the functional and shift modes
``conc_core_shift.sdc``
``conc_core_pins.csv``          every pin shape: port, direction, side, order,
                                layer, centre in um
=============================== =================================================

================= =================== ==================== ===============
corner            cells               SRAM macros          capacitance
================= =================== ==================== ===============
slow_1p08V_125C   1.08 V, 125 C       1.08 V, 125 C        extracted x 1.12
typ_1p20V_25C     1.20 V, 25 C        1.20 V, 25 C         extracted
fast_1p32V_m40C   1.32 V, -40 C       1.32 V, -55 C        extracted x 0.88
================= =================== ==================== ===============

Each corner's model is written in a session of its own, because with
several corners loaded the fast model takes the slow clock-to-output
delays. The typical corner is not a sign-off corner, so its model is an
estimate.

Each timing model holds the insertion delay of both clocks, the setup and
hold arcs of the inputs and the clock-to-output arcs. The functional models
hold ``scan_en`` and ``scan_mode`` low, and the resets and ``scan_in`` have
setup arcs only there. The shift models hold ``scan_mode`` high and give
``scan_en`` setup and hold arcs against both clocks at the scan period,
with its 10 ns budget in the shift constraints. The models contain no input driver and no derate, so the chip must
apply its own derate to them.

The parasitics are extracted once, because the kit's extraction rules hold
one corner. Each file scales all capacitance through its ``*C_UNIT`` line,
which the reader must honour, and resistance is nominal. They are extracted
as sign-off extracts them, with 20 ohm for each Via3 cut, which the
technology LEF leaves at zero. The hand-off netlist, parasitics and
constraints therefore give sign-off's worst setup and hold slacks of both
modes at the slow and fast corners, to within 1 ps (run r25).

The constraint files keep the sign-off's input driver, load and 5% derates.
Port budgets refer to a register clock pin at the mean clock arrival, so
the files apply to the block's netlist with its parasitics.

In the pin file, the north and south sides are counted from west to east
and the east and west sides from south to north. The supply straps have
side ``area``. Coordinates are measured from the lower-left corner of the
block.
