Integration notes
=================

``conc_core`` is a hard block with one flat level. Its ports, registers and
timing budgets are given in :doc:`interface` and its function in
:doc:`plan`. This page collects what the chip needs to place and connect it.

Revisions
---------

The block comes in two revisions with the same outline, macro places, pins,
pin order and grid (``make compare-floorplans`` on the placed and
``make compare-routed`` on the final layouts, run r17). The chip takes one
of them by its GDS, abstract, netlist and timing views, which have the same
cell name ``conc_core`` and the same ports, so nothing else in the chip
changes. The base revision (``VERSION`` ``0x0100``) ships until the
two-class thresholds are approved, and the two-class revision
(``VERSION`` ``0x0200``) then replaces it.

=================================  ===================  ==================================
difference                         base                 two-class
=================================  ===================  ==================================
``VERSION``                        ``0x0100``           ``0x0200``
``CLASS_LOW``, ``CLASS_HIGH``      reserved, read 0     thresholds, reset ``0xFFFF``
``HIGH_DROPS[c]`` (``0x20+c``)     reserved, read 0     high-class drops of chip *c*
frame header bit 9                 0                    1 (high-class stubs first)
window order and truncation        window order         high class first, low class
                                                        dropped first
=================================  ===================  ==================================

With the thresholds at their reset value every stub is high class, so the
two-class revision's uplink equals the base's except for header bit 9.

Release 1.1 adds the front-end mask (``FE_MASK`` at ``0x03``) to both
revisions as an ECO on their release 1.0 layouts, and ``VERSION`` reads
``0x0101`` and ``0x0201``. Software that never writes ``FE_MASK`` sees the
release 1.0 behaviour apart from these two registers. The views of release
1.1 (``make fe-mask-views``, in ``build/views/conc_core_fe_mask`` and
``build/views/conc_core_twoclass_fe_mask``) keep the release's abstract and
pin order. Only the antenna figures of the few pins whose nets were routed
again differ in the LEF, so a chip built on release 1.0 takes release 1.1
by its GDS, netlist and timing views alone.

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
arrival. For balancing with the receivers and the serializer, the slow
corner gives on the final layouts (``scripts/clock_report.tcl``, runs r20, r21 and r22):

==================  =====================  ===========  ===========  =====================
revision            latest sink            earliest     skew         macro clock pins
==================  =====================  ===========  ===========  =====================
base, 1.0           2.340 ns               2.028 ns     0.312 ns     2.052 to 2.240 ns
base, 1.1           2.378 ns               2.028 ns     0.350 ns     2.052 to 2.240 ns
two-class, 1.0      3.056 ns               2.411 ns     0.645 ns     2.543 to 2.674 ns
two-class, 1.1      2.945 ns               2.411 ns     0.534 ns     2.543 to 2.674 ns
==================  =====================  ===========  ===========  =====================

The two-class revision's latest sink is ``u_readout.length_held[3]``,
whose clock release 1.0's ECO delays by three buffers for useful skew. In
release 1.0 it misses the specification's 3.0 ns and 0.6 ns there
(``twoclass_final_clock`` in ``signoff/pending``). Release 1.1 removes the
first of the three buffers and meets both (run r22). On the clock tree's
layout, before any ECO, the revision measured 2.682 ns and 0.262 ns.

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
is 3.8 mV (0.32%) in the base at 46.4 mW and 2.5 mV (0.21%) in the
two-class revision at 54.2 mW (run r17), with the TopMetal1 straps held at
the supply. The block therefore takes about a tenth of the 3% budget, and
the chip's grid may drop up to 2.6% of the supply (28 mV at 1.08 V) down to
the straps.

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
against the RTL and leaves the rest to 20,000 random cycles: 430 of 20,814
in the base and 451 of 21,531 in the two-class revision (run r17), all of
them registers of the two compaction networks (``u_readout.packet_body``
and ``length_held``, and ``u_stub_window.dense_body`` and ``dense_end``),
whose cones of some 2,600 gates over 450 inputs it cannot decide in its
time. The proof is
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
typ_1p20V_25C     1.20 V, 25 C        1.20 V, 25 C         extracted
fast_1p32V_m40C   1.32 V, -40 C       1.32 V, -55 C        extracted x 0.88
================= =================== ==================== ===============

Each corner's model is written in a session of its own, because with
several corners loaded the fast model takes the slow clock-to-output
delays. The typical corner is not a sign-off corner, so its model is an
estimate.

Each timing model holds the insertion delay of both clocks, the setup and
hold arcs of the inputs and the clock-to-output arcs. ``scan_en`` and
``scan_mode`` are held low, and the resets and ``scan_in`` have setup arcs
only. The models contain no input driver and no derate, so the chip must
apply its own derate to them.

The parasitics are extracted once, because the kit's extraction rules hold
one corner. Each file scales all capacitance through its ``*C_UNIT`` line,
which the reader must honour, and resistance is nominal. They are extracted
as sign-off extracts them, with 20 ohm for each Via3 cut, which the
technology LEF leaves at zero. The hand-off netlist, parasitics and
constraints therefore give sign-off's worst setup and hold slacks of both
modes at the slow and fast corners, to within 1 ps (run r22).

The constraint files keep the sign-off's input driver, load and 5% derates.
Port budgets refer to a register clock pin at the mean clock arrival, so
the files apply to the block's netlist with its parasitics.

In the pin file, the north and south sides are counted from west to east
and the east and west sides from south to north. The supply straps have
side ``area``. Coordinates are measured from the lower-left corner of the
block.

Tapeout databases of release 1.2
--------------------------------

The tapeout databases are the spare layouts of release 1.2. ``make views``
writes their views into ``build/views/conc_core_spare/`` and
``build/views/conc_core_twoclass_spare/``, with the same files as above and
the list of spare cells, ``conc_core_spares.csv``. The abstract and the pin
file equal release 1.0's but for the antenna areas of pins whose nets were
routed again, which ``make views-check`` shows. The netlists hold the spare
cells and their tie cells (``spare_*``). Every spare input is tied low, the
flip-flops' clock pins included, so the spares draw no dynamic power and the
timing models are those of the function.

============== ===============================================================
column         contents
============== ===============================================================
``name``       instance, ``spare_<cluster>_<index>`` or
               ``spare_<cluster>_tie_<index>``
``master``     cell
``kind``       flip-flop, gate, buffer, inverter or tie
``cluster``    cluster number
``x_um``,      lower-left corner of the cell, from the block's lower-left
``y_um``       corner
``orient``     orientation
``inputs``     each input pin with its net, a tie net of the cluster
============== ===============================================================

A metal-only change takes its cells from this list, as :doc:`plan`
(release 1.2, spare cells) describes, and may change Metal1 to Metal5 and
Via1 to Via4 only.
