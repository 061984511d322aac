r04: global routing of the first floorplan
==========================================

The placed design of r03 was taken through the clock tree to global routing,
which stopped with congestion. The router named the mouth of the upper stub
channel:

.. code-block:: text

   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 200%
     near (1238.4, 734.4) um. With 4632 tracks over 115% and 900 gcell edges short of free tracks
   [WARNING GRT-1285] 476 nets must cross the edge of the area from (1231.2, 676.8) to
     (2020.2, 734.4) um, but at these settings the router counts 205 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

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

======================================  =========  ==================================================
floorplan                               core (um)  global routing
======================================  =========  ==================================================
43 um channels (r03)                    2000x1340  failed: 4,632 tracks over 115%, 476 nets for 205 tracks at the upper stub mouth
83 um channels                          2000x1340  failed: 3,816 tracks over 115%, 576 nets for 309 tracks at the lower stub mouth
92 um channels, 35 um pin strips held   2000x1340  failed: 16,098 tracks over 115%, the north band (206 um) overflows
for each macro's registers, middle
blocked
62 um channels, 30 um pin strips        2000x1340  failed: 17,937 tracks over 115%, wire length up by 40%
43 um channels, 20 um pin strips        2000x1340  placement failed: a hit macro's registers need 119% of its strip
62 um channels                          2000x1440  failed: 3,715 tracks over 115%, 542 nets for 264 tracks at a stub mouth
43 um channels                          2000x1440  finished after repair, with 272 gcell edges still short of tracks near the lower stub mouth
======================================  =========  ==================================================

Holding each macro's registers in a strip at its pins made routing worse,
because the strips forced the other logic out of the channels into the
north band and lengthened the wires. Wider channels take their height from
the north band, which then overflows instead. A taller core relieves the
north band, and with 43 um channels and a 2000 by 1440 um core global
routing finished, with setup slack +0.54 ns and hold slack +0.07 ns after
repair. That core gives only 39% utilization of the free area, against the
51% that the outline is to be sized for.

The committed floorplan stays at the first estimate (2000 by 1340 um, 43 um
channels), and routing is open. The outline, the channel widths and the
layer reduction in the channels are to be settled together before the RTL
freeze. The clock tree of these runs was the flow's own and reached 1.8 ns
of skew, against the 0.6 ns limit, so the designed trunk is open too.
