r10: NW.b1 between back-to-back macros, and the outline at 51%
==============================================================

The 1,008 NW.b1 markers of r06 lay in the two gaps where macros stand back
to back, rows 1 and 2 and row 3 and the derandomizer (y 520.20 to 521.64
and 970.02 to 971.46 um), not inside the unmirrored macros. Both gaps were
1.44 um, and each macro's array n-well reaches its edge. Sign-off checks the
macros as black boxes, so it sees those n-wells without the taps that join
them to ``VDD`` and takes them for different nets, 1.44 um apart against the
rule's 1.8 um. The grid was not the cause: the Metal5 straps land the same
vias on the R0 and MX macros. The macro placement now keeps back-to-back
macros at least 1.8 um apart (1.86 um on the row grid), puts the rows on the
0.42 um track pitch and holds both channels at 65.70 um, and the floorplan
check fails any two macros closer than 1.8 um. The kit's well rules on the
macros' n-wells alone give 0 markers, and ``signoff run --only drc`` on a
routed layout with the gap gives 0 violations under all 862 rules.

The outline was then sized again for 51% of the free area. In 1952 by
1300 um (r07) the shortage lies on the horizontal layers in the western
250 um of both stub channels and at their mouths. About half of the nets at
the hot edges are the stub channels' own wires, about 140 are the
derandomizer's line and capture registers, which the placer had put in the
upper stub channel and far along the north band, and the rest are readout
and counter nets. A lower Metal5 adjustment barely helped (172 to 159 short
edges), so the shortage is physical. The derandomizer's 142 pin registers
are now held in a band 30 um deep in front of its pins
(``FLOORPLAN_DERAND_BAND``), and regions that held the block macros' own
registers failed three times, with over 2,400 nets for 989 tracks across
the spine.

=============  =========================================  ===========  ==========  ======  ==========
core (um)      change                                     edges short  WNS (ns)    util.   north band
=============  =========================================  ===========  ==========  ======  ==========
1952 x 1300    r07 with the 1.86 um gap                   172          -1.13       51.0%   37-38%
1952 x 1300    Metal5 adjustment 0.15                     159          -0.25       51.0%   37-38%
1952 x 1300    regions for all macros' pin registers      failed       --          --      --
1952 x 1300    derandomizer band                          62           -0.51       51.0%   38-39%
1952 x 1300    channels 65.70 um, no band                 failed       --          51.1%   37-39%
1952 x 1300    channels 65.70 um and band                 48           -0.58       50.9%   38-39%
1968 x 1290    channels 65.70 um and band                 29           -0.36       --      --
1984 x 1280    upper channel 65.28 um, no band            94           -0.23       51.0%   35-40%
1984 x 1280    channels 65.70 um and band                 0            -0.10       50.7%   36-39%
2000 x 1340    channels 65.70 um                          98           -0.09       45.3%   32-34%
=============  =========================================  ===========  ==========  ======  ==========

Slacks are after the flow's repair at global route, and each row is one
placement, which moves the slack by up to 0.5 ns. The outline is now a core
of 1984 by 1280 um (1.55:1), die 2004.16 by 1302.68 um (2,610,779 um²), with
the spine 355.68 um wide and the north band 198.9 um tall. It routed with no
router violation, and a partial sign-off passed placement, grid, routing and
ir (0.13% on ``VDD``, 0.09% on ``VSS``) with no DRC marker. Setup after
routing read -0.27 ns in the flow's own report at a capture register placed
on the far side of its macro, and the clock report gave 3.193 ns of
insertion delay with the r06 hook. Both are left to the runs that combine
this floorplan with r09's tree and ECO.
