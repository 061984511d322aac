r04: global routing of the first floorplan
==========================================

The placed design of r03 was taken through the clock tree to global routing,
which stopped with congestion (the router's lines are in
``tools/log_excerpts.rst``, global routing). It named the mouth of the upper
stub channel, from (1231.2, 676.8) to (2020.2, 734.4) um, where 476 nets
must cross an edge that it counts 205 tracks across, and found 4% of the die
asking for more than detailed routing can fill.

A channel carries its macros' address, write-data and read-capture
registers, and every one of their wires leaves the channel through its mouth
on Metal3 and Metal5, the only horizontal layers. A stub channel serves two
512x64 macros, so at least 2 x (9 + 64 + 56 + 3) = 264 wires must leave it,
against 205 tracks in 43 um at the flow's layer reduction of 0.3. The placer
also puts logic of other units into the channels (in the 83 um variant below,
280 stub-window cells and about 1,000 unnamed gates sat in the lower stub
channel), which raised the count to 476. The hit channels serve four 512x32 macros each and were the next
most crowded areas.

Congestion, summed per 200 by 100 um tile (sum of the router's excess per
gcell edge), showed the channel mouths at x = 1200 um and the hit channels:

.. code-block:: text

   y\x      0    200    400    600    800   1000   1200   1400   1600   1800   2000
    700      4     20    103   1020    704      4   1421    152     25      2      0
    300      8     10     82    506    377     52    815     40      3      5      0
    200    405    197    302    571    385    101    746    228    198    313    141

That map is from the variant with 90 um channels below, where the mouths
and the hit channels stayed hot and the north band was added to them.

Variants tried, each judged at global routing:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - floorplan
     - core (um)
     - global routing
   * - 43 um channels (r03)
     - 2000 x 1340
     - failed: 4,632 tracks over 115%, 476 nets for 205 tracks at the upper stub mouth
   * - 83 um channels
     - 2000 x 1340
     - failed: 3,816 tracks over 115%, 576 nets for 309 tracks at the lower stub mouth
   * - 92 um channels, each macro's registers held in a 35 um strip by a placement region, the middle blocked
     - 2000 x 1340
     - failed: 16,098 tracks over 115%, the north band (206 um) overflows
   * - 62 um channels, 30 um register strips held by regions
     - 2000 x 1340
     - failed: 17,937 tracks over 115%, wire length up by 40%
   * - 43 um channels, 20 um register strips held by regions
     - 2000 x 1340
     - placement failed: a hit macro's registers need 119% of its strip
   * - 62 um channels
     - 2000 x 1440
     - failed: 3,715 tracks over 115%, 542 nets for 264 tracks at a stub mouth
   * - 43 um channels
     - 2000 x 1440
     - finished after repair with 272 gcell edges still short near the lower stub mouth; detailed routing then ended with 0 violations after 1,140 s
   * - 62 um channels, density 10% between 20 um register strips during global placement
     - 2000 x 1340
     - finished with no congested edge, setup +0.89 ns and hold +0.04 ns after repair
   * - the same
     - 2000 x 1440
     - finished, setup +0.22 ns and hold +0.00 ns after repair

Holding each macro's registers in a strip at its pins by a placement region
made routing worse, because the strips forced the other logic out of the
channels into the north band and lengthened the wires. Wider channels alone
take their height from the north band and fill up with other units' logic,
which then crosses the mouths as well. A taller core relieves the north
band, and with 43 um channels and a 2000 by 1440 um core global routing
finished with some edges short and detailed routing came out clean, but
that core gives only 39% utilization of the free area.

What worked is to keep the channels for their own macros without fencing
the registers: the channels are 62 um (65.70 um on the row grid), and while
the cells spread, the density between 20 um strips along the pin edges is
held at 10%. The macros' registers are pulled to their pins by their
connections, and other logic stays out. The limit is lifted after global
placement, so legalization and repair are not bound by it. On the first
outline of 2000 by 1340 um, global routing then finished with no congested
edge and the least total excess of every variant (6,198 against 11,887 at
43 um). The committed floorplan takes this form.

The clock tree of these runs was the flow's own and reached 1.03 ns of skew
and 2.94 ns of insertion delay, against limits of 0.6 and 3.0 ns, so the
designed trunk is still open.
