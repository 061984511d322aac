r12: the base revision, two ECO rounds, whole sign-off
======================================================

This is the layout that the committed files build (``make final``), with
the flow pinned to 6 threads and the ECO in two rounds. A first attempt at 8
threads on the same netlist and floorplan failed global routing at the
lower hit channel's mouth (548 nets for 334 tracks), while 6 threads had
routed (r11), so the flow's thread count is now fixed. The ECO's own
extraction gave::

   extracted 5_2_route.def:   worst slack max -0.218   worst slack min 0.003
   extracted 5_4_eco_1.def:   worst slack max -0.089   worst slack min -0.037
   extracted 5_4_eco.def:     worst slack max -0.005   worst slack min 0.087

The whole sign-off (``build/signoff/r12``, figures recorded in
``runs/signoff.csv``) gave::

   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.004515 ns (at least 0), u_lat_store.g_stub[2].u_sram.u_macro/A_DOUT[54] to u_lat_store.g_stub[2].capture[54]$_DFF_PP0_/D; 1 of 13234 endpoints miss
   FAIL  electrical   19 of 20 items passed
           fail pending/fanout/*: nothing fails under the pending row conc_core:electrical:fanout/*: remove the row
   FAIL  gatesim      20 of 24 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/rule/NW.b1: nothing fails under the pending row conc_core:drc:rule/NW.b1: remove the row
   SIGNOFF FAIL conc_core (not signed off): 25 passed; failed: gatesim, drc, electrical; open: slack

The electrical and drc checks failed only on pending rows that nothing
matched any more, and those rows are gone. The gatesim runs from an
all-ones start failed because the testbench's clocks had no starting
value, so the ones start gave a falling edge at time 0 that the bench
counted as a cycle. With the clocks declared low the gatesim check passes
all 24 items on this layout (``build/signoff/r12_gatesim``). The last setup
endpoint is a macro read into its capture register with no logic between,
so only a later clock on that capture row can recover the 4.5 ps, and it
stays in ``signoff/pending``.

The project's own checks pass on this layout: the clock report (insertion
delay 2.521 ns, skew 0.244 ns, macro clock pins at 2.277 to 2.461 ns), the
scan shift through 7 chains of 857 or 858 and one of 48 flip-flops, the
four-state reset check, the reset-domain check on the final netlist and the
floorplan check. ``make views`` built the hand-off views of this layout and
``make views-check`` read each of them back without a failure.

=================================  ==========  ==========  ==========
figure                             r06         r11         r12
=================================  ==========  ==========  ==========
setup WNS, func, slow              -0.038 ns   -0.089 ns   -0.0045 ns
hold WNS, fast                     +0.048 ns   -0.037 ns   +0.074 ns
fanout, capacitance misses         54, 5       0, 1        0, 0
DRC violations                     1,008       0           0
``clk_main`` insertion delay       3.232 ns    not run     2.521 ns
skew (clock report)                0.329 ns    not run     0.244 ns
cells as routed                    34,021      31,771      31,777
cell area                          657,245     651,763     651,834 um²
power, workload                    47.2 mW     47.5 mW     47.5 mW
IR drop, worst rail                0.11%       0.11%       0.11%
die area                           2,752,832   2,610,779   2,610,779 um²
=================================  ==========  ==========  ==========
