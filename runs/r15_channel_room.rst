r15: room at the channel mouths for both revisions
==================================================

Run r13 left the two-class revision short of tracks at the lower stub
channel's mouth, and the base was at the edge of its lower hit channel's
mouth. This run found the cause in the placement, changed the floorplan for
both revisions and routed both in it. All figures come from the flow at six
threads on the same netlists as r12 and r13.

Cause
-----

The base of r12, placed and globally routed again, gave these nets across
each mouth, by the class of the cell inside the channel that they connect
(``scripts/mouth_budget.py`` on the global-route DEF)::

   channel               macro pins  macro registers  tree  repair  gates  other  total
   lower hit channel             13              221    10     145      4     16    409
   upper hit channel              6               48     7     298      3     39    401
   lower stub channel            14              139    11     198      6     72    440
   upper stub channel            15              141    10     200      4     47    417

A channel's own words need about 250 wires. The placer had spread the
macros' registers over the spine, the south band and the other channel
(``g_stub[1].capture`` stood in the south band under the stub block,
``g_stub[2].write_data`` in the upper stub channel), so their nets crossed
a mouth twice, and the repair buffers on those long nets crossed again. The
router's figures agreed (``tools/log_excerpts.rst``, global routing): 4,294
gcell edges over their adjusted capacity by 9,416 tracks in all, and the
tightest area at the lower stub channel's mouth, at 146% of what detailed
routing can fill.

The revision's 508 nets at the lower stub mouth in r13 and the base's 440
there are the same count taken by the router, and both hold these doubled
nets.

Fix
---

* Each latency-store macro's write, address and capture registers and the
  expected lap of its reads are fixed at its pins, in the rows within 20 um
  of its pin edge, before the main global placement
  (``flow/channel_registers.tcl``, 1,212 registers), and legalized with the
  rest afterwards. The rest of each channel is held at 10% density while
  the cells spread.
* The scan chains take each channel's registers as one loop, so a chain
  crosses a mouth twice instead of once for every band of rows.
* The stub block stands on the core's south edge and the hit block on a
  15.12 um band that carries only the clock trunk. The channels take the
  freed height: 88.38 um (hit) and 95.94 um (stub), against 65.70 um.
* The fast-command, control, reset and scan pins lie under the spine, and
  the band under the hit block is held at 10% density while cells spread.

A first try kept a 30.24 um band under the hit block with the south pins
spread along it, and 80.82 um hit channels. The base routed there with no
violation (setup +0.400 ns and hold +0.092 ns at the flow's extraction), but
the revision's global routing failed in the band, where the placer had put
readout logic beside the pins: 464 nets had to cross the edge of the area
from (0.0, 0.0) to (842.4, 43.2) um, which the router counts 183 tracks
across.

A reading of the change (doc/design_review.rst, DR-21 to DR-24) showed the
same fault in the base and that the hit mouths were at 89% and 90% of their
tracks against the stub mouths' 79%, which set the final share of the height.

Result
------

At global routing (6 threads)::

   channel                macro pins  macro registers  tree  repair  gates  other  total
   base
   lower hit channel               7              246     7      24      5     11    300
   upper hit channel               9              229     9      16      4     21    288
   lower stub channel              4              229     6      32      3     15    289
   upper stub channel              3              230     6      19      5     18    281
   two-class revision
   lower hit channel               7              233     7      36      2     55    340
   upper hit channel               4              204    11      44      5     25    293
   lower stub channel              3              223     3      22      8     37    296
   upper stub channel              2              220     8      47      3     80    360

=========================================  ===============  ===============  ===============
figure                                     base, r12 plan   base             two-class
=========================================  ===============  ===============  ===============
placed utilization of the free area        51.9%            51.1%            56.3%
north band density by tile                 37% to 39%       43% to 45%       45% to 50%
global route overflow (tracks)             9,416            3,722            9,531
of which horizontal                        5,395            129              1,759
mouth gcell edges at or over their tracks  not counted      15               52
detailed routing violations                0                0                0
setup WNS at global route (flow)           not taken        +0.596 ns        +0.199 ns
=========================================  ===============  ===============  ===============

The horizontal overflow at the mouths fell from 5,395 to 129 tracks in the
base. What remains is vertical, in the spine between the lower channels and
the north band (Metal2 and Metal4), where the write words come down from the
front-end input and the read data go up to the derandomizer, and along the
die margin west of the hit block, where the west column's write words run.
Both revisions route with no violation.

The base was routed, repaired in two ECO rounds and signed off in full
(``build/signoff/full`` of that run): 27 checks passed, among them DRC (0),
LVS, routing, antennas, IR drop (0.133%), power (45.6 mW), gate-level
simulation and the clocks, with setup +0.401 ns and hold +0.085 ns at the
slow and fast corners. Two checks failed: slack, only on the pending row of
r12's last setup endpoint, which this floorplan met, and rtl, which compared
the layout with the RTL of r16 that changed during the run. The two-class
revision was routed and repaired (+0.033 ns setup and +0.086 ns hold at the
flow's extraction) but not signed off, because r16 followed.

Not met
-------

The 85% limit at every mouth is not met: in the base a few gcell edges of
each mouth are filled to their tracks or one over, and in the two-class
revision up to 25 edges of the lower hit mouth are up to seven tracks over.
The second thread count was not run. These stay open in signoff/pending
(``mouth_margin``).
