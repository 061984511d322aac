r08: RTL after the second reading, routed with the r06 scripts
==============================================================

A second reading of the specification found four cases (DR-13 to DR-16 in
:doc:`../doc/design_review`). Two of them changed the RTL. The control
handshake's halves are now reset by their own domain's pin only, and the
access words and read data have no reset, so a reset of one domain cannot
clear a register of the running domain between two of its clock edges. The
stub macros keep the crossing number of every crossing in three spare bits
each, and a packet header carries that number.

The testbench followed the specification. Its port monitor fails 44 times
on the previous RTL, for example::

   ctl_ack 0 and ctl_rdata 0000 changed 1.210 ns after a clk_ctl edge, with rst_ctl_n 1 and rst_main_n 0

and its orbit run fails from the first packet (``packet header 81f9: the
frames number its crossing 5 as 5``). ``scripts/reset_domains.py`` reports
69 reset pins reached from the other domain in the previous synthesized and
routed netlists, and none in the new one::

   clk_main: 5914 flip-flops, 5898 with a driven reset or set pin, allowed: rst_main_n, scan_mode and clk_main flip-flops
   clk_ctl: 48 flip-flops, 23 with a driven reset or set pin, allowed: rst_ctl_n, scan_mode and clk_ctl flip-flops
   every reset cone stays in its own domain

The prefetch case (DR-14) and the resync case (DR-15) needed no RTL change.
The ``close_accepts`` run starts full packets in every word of a line at
one-, two- and three-crossing spacing and passes. It fails when the prefetch
read rule loses its ``+ consume`` term. The ``resync`` run fails when the
readout stages keep their data at a resync. Removing the derandomizer's own
cancelling of line reads is not seen, because the arbiter also drops a line
that lands after a resync.

The new netlist (21,293 cells, 5,962 flip-flops) was then laid out with the
unchanged r06 scripts and signed off as a whole (``build/signoff/r08``)::

   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.15805 ns (at least 0), u_readout.engine_tag[6]$_DFF_PP0_/Q to u_readout.length_held[4]$_DFF_PP0_/D; 3 of 13038 endpoints miss
   FAIL  electrical   13 of 20 items passed
           fail fanout/func/slow_1p08V_125C: 52 pins over; worst clkbuf_1_0__f__00673__copy17/X 45 (at most 8)
   OPEN  drc          3 of 4 items passed
           fail rule/NW.b1: 1008 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   SIGNOFF FAIL conc_core (not signed off): 26 passed; failed: electrical, record; open: drc, slack

The capacitance misses of r06 are gone, so that row left
``signoff/pending``. The record check failed only because the figures of
runs/signoff.csv were those of r06.

=============================  ===========  ===========
figure                         r06          r08
=============================  ===========  ===========
setup WNS, func, slow          -0.038 ns    -0.158 ns
hold WNS, all modes            +0.048 ns    +0.043 ns
fanout misses                  54           52
capacitance misses             5            0
NW.b1 markers                  1,008        1,008
cells as routed                34,021       34,393
power, workload                47.2 mW      47.4 mW
IR drop, worst rail            0.11%        0.13%
=============================  ===========  ===========

The worst path shows why the tag check misses. The expected lap left the
readout engine in the spine for comparators at all twelve macros, through
buffers that drove up to 464 fF with slews of 1.46 ns, and only then reached
the packet length::

   6  464.2811  1.4621  0.9164  3.7269 ^ rebuffer7053/X (sg13g2_buf_2)
   5  294.1139  0.9284  1.3634  5.0903 ^ rebuffer7054/X (sg13g2_buf_2)

The RTL was changed so that each macro keeps the lap of its read beside its
capture row and compares there, and only twelve single-bit results cross to
the spine. The bench passes unchanged. The layout of that netlist is run
r09.
