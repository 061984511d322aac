r18: what the two-class drop cost
=================================

Both revisions of r17 are laid out by the same scripts in one floorplan. The
comparison of their placed and final databases (``make
compare-floorplans`` and ``make compare-routed``) gives::

   UNITS DISTANCE MICRONS same    1 entries
   DIEAREA                same    1 entries
   rows                   same    338 entries
   macros                 same    14 entries
   pins                   same    217 entries
   grid                   same    2 entries
   compare_layouts: PASS

for the placed and for the final layouts alike, and the pin files of the
hand-off views are identical.

The figures below come from the whole sign-off runs of r17
(``build/signoff/full`` and ``build/signoff/twoclass``), the project's own
checks of the same layouts, and ``scripts/mouth_budget.py`` on their global
routes. Slacks are at the extracted layout with 5% OCV; TNS is 0 wherever
the worst slack is positive.

==============================================  ==============  ==============  ==============
figure                                          base            two-class       change
==============================================  ==============  ==============  ==============
setup WNS, func, slow corner                    +0.713 ns       +0.074 ns       -0.639 ns
setup WNS, func, typical / fast corner          +3.260 / +3.469 +2.858 / +3.248 -0.40 / -0.22 ns
setup WNS, shift, slow / fast corner            +4.657 / +6.923 +2.225 / +6.121 -2.43 / -0.80 ns
hold WNS, func, fast / typical / slow corner    +0.076 / +0.140 +0.060 / +0.136 -0.016 / -0.004
                                                / +0.198 ns     / +0.205 ns     / +0.007 ns
hold WNS, shift, fast / slow corner             +0.094 / +0.198 +0.060 / +0.205 -0.034 / +0.007 ns
TNS, every mode and corner                      0               0               none
registers on useful skew (ECO)                  0               1               +1
utilization of the free area at placement       50.7%           55.6%           +4.9 points
north band, highest tile at placement           44%             51.3%           +7.3 points
cells (sign-off count)                          30,544          36,061          +18.1%
cell area                                       631,047 um²     696,359 um²     +10.4%
wire length                                     2,597,584 um    3,131,376 um    +20.5%
global route overflow (tracks)                  203             994             +791
mouth use, average: lower hit, upper hit,       74%, 62%,       81%, 68%,       +7, +6,
lower stub, upper stub                          68%, 60%        73%, 95%        +5, +35 points
mouth use, worst gcell edge (same order)        92%, 100%,      100%, 91%,
                                                91%, 100%       100%, 109%
power at the workload                           46.4 mW         54.2 mW         +16.9%
static IR drop, worst rail                      0.32%           0.21%           -0.11 points
clk_main insertion delay (own report)           2.340 ns        2.682 ns        +0.342 ns
clk_main skew (own report)                      0.312 ns        0.262 ns        -0.050 ns
==============================================  ==============  ==============  ==============

Where the cost landed
---------------------

Most of the drop's cells are the stub window's two-class list and the
front-end input's class comparison, both in the north band, whose highest
tile rises from 44% to 51.3% and which the two-class revision holds to its
60% utilization limit. The per-chip drop counters sit with the control
registers at the south end of the spine. With 239 more flip-flops and a
larger stub window, cells rise by 18% and cell area by 10%, and power by 17%
at the same workload.

The timing cost lands in the readout and the stub window, whose extra logic
crowds the spine beside the upper stub channel: that mouth carries 61 nets
of other logic and 59 repair buffers against 14 and 25 in the base, and its
average use rises from 60% to 95%. Wire length rises by a fifth. Setup margin at the slow corner falls from 0.713 ns to 0.074 ns,
and the one endpoint that still missed after the ECO's repair, the
readout's packet length from the west hit column's capture row, is closed
by delaying its register's clock by three buffers. The clock tree has 239
more sinks, and its insertion delay grows by 0.34 ns, still 0.32 ns under
the limit. The static drop is lower in the two-class revision (0.21%
against 0.32%) on the same grid; its cause was not analysed.

Nothing was checked that is not in the sign-off runs and the own checks of
r17, apart from the mouth use, which comes from the global routes of the
same runs.
