r13: the two-class revision in the base floorplan
=================================================

The two-class revision was built by the same scripts with
``design_twoclass.json`` and every pin taken from the base layout of r12
(``make twoclass-global-route``). Its testbench, coverage and mutants pass
(12 of 12 runs, ``bench_accept_khz`` 771.8, 0 lost packets, header latency
6, 100% of lines and branches, 29 of 30 and 19 of 20 mutants caught, with
the two survivors on the list clock enable of the stub window).

The first placements of the revision stitched the scan chains on unplaced
cells, because with every pin fixed the flow skips the placement in front of
the stitch. The chains then averaged 39.8 um from flop to flop and pulled
the fast-command decoder and the counters into a stub channel. The stitch
now places the cells first when every pin is fixed, and the chains average
23.1 um, as in the base.

The placement matches the base floorplan part for part::

   rows                   same    338 entries
   macros                 same    14 entries
   pins                   same    217 entries
   grid                   same    2 entries
   compare_layouts: PASS

   utilization: 32828 cells, 0.6340 mm2 in 1.1101 mm2 free of macros: 57.1% (limit 60%)
   north band: density by tile, west to east: 43% 43% 43% 43% 44% 42% 45% 45% 43% 42% (limit 50%)

Setup repair at placement ends at +0.362 ns with ideal clocks. Global
routing does not finish (``tools/log_excerpts.rst``, global routing): 508
nets must cross the edge of the area from (1209.6, 252.0) to (2004.2,
331.2) um, which the router counts 284 tracks across.

The area is the lower stub channel, whose wires must all leave it westward
on Metal3 and Metal5. The base takes the same channel with 440 such nets and
routes. The revision uses 531,189 um of global wire against the base's
469,966 um, and its extra nets at this mouth are repair buffers of the clock
tree stage (226 against 209), logic (74 against 41) and registers of the
front-end input and readout that the placer put in the channel. Four
attempts did not close it:

=====================================================  ==========================================
change, revision only                                   global route
=====================================================  ==========================================
cells at the channel mouths held to 10% over 40 um     516 nets for 284 tracks, 548 edges short
and the channel middle to 5% as well                   528 nets for 284 tracks
Metal3 and Metal5 reduced by 0.1 in the channels       471 edges short, the crowding moves to the
instead of 0.3 (from the clock tree database)          spine beside the mouth, (1224, 331) um
control registers held in the south band               placement turned over (stub window in the
                                                       spine, readout in the north band), stopped
=====================================================  ==========================================

The same revision also failed at this mouth in the first outline (2000 by
1340 um, 485 and 501 nets). The revision therefore needs more room at the
lower stub channel than the floorplan gives, and the base floorplan has to
change for both revisions: a wider lower stub channel, fewer of the
channel's wires (for example the stub macros' capture of the crossing
number), or the spine kept free of the revision's counters next to the
mouth. None of these was tried, so the revision has no routed layout and no
sign-off yet.
