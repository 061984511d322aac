r07: RTL freeze and the proposed outline
========================================

The RTL is frozen as it stands in ``rtl/`` at the commit that adds this
record. The whole sign-off run of r06 called for no RTL change: its setup
miss of 0.038 ns is a placement and repair matter of the readout engine's
tag check, and the testbench, coverage (100% of lines and branches) and
mutants (100% and 95%) passed. From here on an RTL change needs a reason
from a report, a review or a failing test.

The outline is proposed from the measured placed cell area. The r06
placement holds 0.5685 mm² of standard cells. At 51% of the area that the
macros (1.4245 mm²) leave free, the core is 0.5685 / 0.51 + 1.4245 =
2.539 mm², which at 1.5:1 is 1952 by 1300 um. With the die margins of
10.08 um and 11.34 um the die is 1972.16 by 1322.68 um, 2,608,537 um².

A trial run placed the design in this outline (``CORE_WIDTH=1952
CORE_HEIGHT=1300``) and took it through the clock trunk to global routing:

.. code-block:: text

   [INFO FLW-0003] Rows at y = 60.48, 317.52, 510.30, 767.34 um, channels 65.70 and 65.70 um,
     north band from y = 1081.08 um, spine 323.52 um wide.
   utilization: 27415 cells, 0.5643 mm2 in 1.1059 mm2 free of macros: 51.0% (limit 60%)
   north band: density by tile, west to east: 39% 39% 39% 39% 39% 39% 38% 39% 37% (limit 50%)
   FLOORPLAN CHECK PASSED

Every macro places legally in it at the same rows as before, with the spine
48 um narrower (DR-9), and the north band starts at 37% to 39% density
against its 50% limit (DR-8). Global routing finished, but left 102 gcell
edges short of tracks in the spine near (1181, 763) um, and setup slack
after the tree and the routing repair was -0.57 ns, against +0.15 ns on the
2000 by 1340 um core.

==========================  ==============  ==============
figure                      2000 x 1340     1952 x 1300
==========================  ==============  ==============
placed utilization          45.4%           51.0%
north band density          33% to 34%      37% to 39%
spine width                 371.52 um       323.52 um
global routing              no short edge   102 edges short
setup after global route    -0.13 ns        -0.57 ns
hold after global route     +0.07 ns        +0.01 ns
==========================  ==============  ==============

The proposed outline is therefore 1952 by 1300 um (die 2,608,537 um²), to
become a goal on ``die_area_um2``. The committed flow stays on 2000 by
1340 um until the spine's routing and the setup slack close in the smaller
outline, and that is the next layout work. Detailed routing and sign-off
were not run on the trial.
