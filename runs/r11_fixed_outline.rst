r11: the base in the fixed outline, with the local tag check
============================================================

This run put the pieces of r08 to r10 together: the RTL with the tag check
beside each macro (r08), the buffer-only gated trees and the ECO stage
(r09), and the 1984 by 1280 um outline with the macro gap and the
derandomizer band (r10). The ECO ran one round. Global routing passed with
6 threads on the placement made with 8 (5_1_grt: 9,416 tracks of overflow
spread below the limit, no short edge). The whole sign-off
(``build/signoff/r11``) gave::

   FAIL  slack        39 of 42 items passed
           fail hold/func/fast_1p32V_m40C: -0.036529 ns, u_lat_store.g_stub[0].write_data[40]$_DFF_PP0_/Q to u_lat_store.g_stub[0].u_sram.u_macro/A_DIN[40]; 1 of 13197 endpoints miss
           fail setup/func/slow_1p08V_125C: -0.088874 ns, u_lat_store.g_stub[2].u_sram.u_macro/A_DOUT[54] to u_lat_store.g_stub[2].capture[54]$_DFF_PP0_/D; 1 of 13234 endpoints miss
   FAIL  electrical   17 of 20 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap9062/X 314.6 fF (at most 300)
   FAIL  gatesim      20 of 24 items passed
           fail synth/test=registers: fails from ones: BENCH FAIL 2 errors, after: ERROR cycle 16256 crossing 369: counter 11 reads 632, expected 630
   SIGNOFF FAIL conc_core (not signed off): 25 passed; failed: gatesim, drc, slack, electrical, record

The drc check failed only on the NW.b1 row that no longer matched anything
(0 violations under all rules), the fanout row likewise, and the record
check on the figures of r06. The three timing and capacitance misses were
the ones the ECO's own extraction had printed after its round, so the ECO
now runs two rounds, each against the extraction of the round before (run
r12). The gate-level runs from an all-ones start fail in the ``registers``
and ``classes`` runs of the bench, which pass from random starts and in RTL
simulation.

=============================  ===========  ===========
figure                         r08          r11
=============================  ===========  ===========
setup WNS, func, slow          -0.158 ns    -0.089 ns
hold WNS                       +0.043 ns    -0.037 ns
fanout misses                  52           0
capacitance misses             0            1
NW.b1 markers                  1,008        0
``clk_main`` latency, skew     2.50, 0.48   2.02, 0.30 (sign-off's mean and skew)
cells as routed                34,393       31,771
power, IR drop                 47.4 mW,     47.5 mW,
                               0.13%        0.11%
die area                       2,752,832    2,610,779 um²
=============================  ===========  ===========
