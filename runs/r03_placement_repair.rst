r03: setup repair at placement
==============================

A hook after the placement's electrical repair (``flow/place_repair.tcl``)
now runs setup repair on the placed design, before detailed placement. It
sized 3,240 cells, removed 940 buffers and inserted 1,112, for 0.2% less
area.

.. code-block:: text

      Iter | Removed | Resized | Inserted |   Area   |    WNS   |    TNS     |  Viol
         0 |       0 |       0 |        0 |    +0.0% |   -2.373 |     -178.3 |    371
        1s |       0 |    1609 |        0 |    +0.1% |   -0.810 |      -12.0 |     61
        2b |     722 |    2425 |      969 |    -0.2% |    0.243 |        0.0 |      0
       19f |     940 |    3240 |     1112 |    -0.2% |    0.261 |        0.0 |      0

================================  ==========  ==========
figure                            r02         r03
================================  ==========  ==========
setup WNS after detailed place    -2.05 ns    +0.42 ns
setup TNS                         -73.6 ns    0
hold WNS (before the tree)        -0.71 ns    -0.70 ns
standard cells                    27,385      27,566
standard-cell area                569,283     566,038 um²
================================  ==========  ==========

The worst paths left are the read-data captures of the stub macros, which
start 6.4 ns after the macro clock and end in the capture registers in the
channels. The hold misses are into the SRAM inputs, which the flow repairs
after the clock tree.

The floorplan check on this placement:

.. code-block:: text

   utilization: 27566 cells, 0.5660 mm2 in 1.2513 mm2 free of macros: 45.2% (limit 60%)
   north band: density by tile, west to east: 32% 32% 32% 31% 32% 31% 31% (limit 50%)
   scan: chains of 840, 840, 840, 840, 840, 840, 840, 48 flops, clk_ctl on chain 7, 21.0 um from flop to flop on average
   FLOORPLAN CHECK PASSED

The north band starts at 31% to 32% density, under its 50% limit (DR-8).
The picture is drawn from this run's DEF by ``scripts/layout_image.tcl``:

.. image:: ../doc/layout.png
   :width: 700

The placed netlist is proved equal to the RTL, and the early sign-off run on
the placed DEF passes its lock, sdc, constrained and exceptions checks.
Routing was not reached in this run (see r04).
