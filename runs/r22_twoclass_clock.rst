r22: clock insertion delay of the two-class ECO
===============================================

Release 1.0's ECO delays the clock of ``u_readout.length_held[3]`` in the
two-class revision by three ``sg13g2_buf_1`` for useful skew (run r17). On
the final layout that register's clock arrives at 3.056 ns and the skew is
0.645 ns, against the specification's 3.0 ns and 0.6 ns (run r20). The
release's own check had measured the clock tree's layout, before those
buffers. Release 1.1 is the first layout after release 1.0 in which this can
be fixed, so its ECO now shortens the chain.

Cause
-----

The chain was sized by the release's ECO at 0.08 ns a stage
(``ECO_SKEW_STEP``) for the miss that it measured plus the 0.1 ns margin,
which gave three stages. Each stage is slower than that step. The buffers
stand within 40 um of the clock leaf, where the legalizer found room, while
the register is 125 um north of it, so the last buffer drives that wire.
With the ECO's extraction of r21's layout the stages add 0.128, 0.137 and
0.235 ns, and the register has 0.27 ns of setup slack where 0.1 ns
is the margin::

   Startpoint: u_lat_store.g_hit[4].capture[18]$_DFF_PP0_
   Endpoint: u_readout.length_held[3]$_DFF_PP0_
    10.373 ^ clkbuf_leaf_402_clk_main_root/X (sg13g2_buf_16)
    10.497 ^ skew_0_010969/X (sg13g2_buf_1)
    10.621 ^ skew_0_110970/X (sg13g2_buf_1)
    10.835 ^ skew_0_210971/X (sg13g2_buf_1)
    10.840 ^ u_readout.length_held[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
     0.273   slack (MET)

Probes
------

Scratch scripts on r21's final layout, not kept, measured the register's
clock with the clock report's method (wires estimated from placement):

=========================================================  ===============
change                                                     latest sink
=========================================================  ===============
none (r21)                                                 3.056 ns
last buffer sized to ``sg13g2_buf_2``, ``_4`` or ``_8``    3.015 to 3.023 ns
all three sized to ``sg13g2_buf_2``                        3.005 ns
first buffer removed                                       2.945 ns
second buffer removed                                      2.965 ns
last buffer removed                                        2.918 ns
=========================================================  ===============

A larger buffer gains little, because the delay of a stage is mostly its
own. Only fewer stages meet the limit. r21 took the frozen placement as
ruling out the removal of a released cell, but the ``[frozen]`` table
allows a named exception with its reason.

Fix
---

Each repair round of the ECO (``eco/fe_mask/repair.tcl``) now removes the
first stage of each of release 1.0's chains when the register's setup
slack, less that stage's delay, stays above ``ECO_SETUP_MARGIN``. The first
stage is taken because the strong leaf buffer then drives the short wire to
the next stage, so the stage's own delay is what the register loses.
The removal lifts ``dont_touch`` from the buffer and its load only for the
step. The merged clock net is routed again with the other changed nets. The
two-class configuration names the removed buffer in its ``[frozen]`` table.
The log of the two rounds::

   [INFO FLW-0059] Skew buffer skew_0_010969 removed: setup slack 0.291 ns, its delay 0.128 ns.
   [INFO FLW-0058] Skew buffer skew_0_110970 stays: setup slack 0.180 ns, its delay 0.145 ns.

The base has no such chain, and its ECO is unchanged.

Results
-------

Whole sign-off of the two-class ECO layout on the working build (``make
fe-mask-signoff-twoclass``)::

   PASS  frozen       6 of 6 items passed, 533 s
           note: placement: frozen.except allows 1 changes
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 1209 (at most 808) [open: ...]
   SIGNOFF OPEN conc_core_twoclass_fe_mask (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

   insertion delay 2.945 ns at u_readout.length_held[3]$_DFF_PP0_/CLK (limit 3.000)
   skew 0.534 ns (limit 0.600)
   CLOCK REPORT PASSED

============================================  ==========================  ==========================
figure                                        two-class 1.1, r21          two-class 1.1, r22
============================================  ==========================  ==========================
setup WNS, func, slow / typ / fast (ns)       +0.022 / +2.864 / +3.253    +0.017 / +2.868 / +3.256
setup WNS, shift, slow / typ / fast (ns)      +0.709 / +3.907 / +5.637    +0.711 / +3.908 / +5.639
hold WNS, func, fast / typ / slow (ns)        +0.064 / +0.136 / +0.205    +0.064 / +0.136 / +0.205
hold WNS, shift, fast / typ / slow (ns)       +0.064 / +0.136 / +0.205    +0.064 / +0.136 / +0.205
TNS, every mode and corner                    0                           0
setup slack into length_held[3], slow (ns)    +0.27 (ECO extraction)      +0.181
clk_main latest sink / skew, final (ns)       3.056 / 0.645               2.945 / 0.534
power at the workload (mW)                    54.6                        54.6
static IR drop, worst rail                    0.21% (2.50 mV)             0.21% (2.50 mV)
cells (sign-off count)                        36,297                      36,290
cell area (um²)                               699,540                     699,489
cells added / moved / removed                 236 / 0 / 0                 230 / 0 / 1
nets rerouted (budget)                        1,194 (808)                 1,209 (808)
nets across the channel mouths                273 to 276 at one mouth     same, per mouth
============================================  ==========================  ==========================

The worst setup path is still ``u_readout.line_number[2]`` to
``u_derand.g_half[0].write_data[39]``, now at +0.017 ns. Apart from the
removed buffer, the netlist differs from r21's only in six hold buffers
fewer at front-end input and port mask registers, since the hold repair's
choice follows small changes of the routes. The leaf net that fed the
removed buffer was routed again with its eight sinks. With it and the
released wires that the router moved on the way, the rerouted-net figure
rose by 15, from 1,194 to 1,209. It stays in
``signoff/pending`` as r21 left it, with this figure. Scan shift (chains of
875 to 886 and 48 flip-flops), the reset and reset-domain checks and
``scripts/compare_layouts.py`` against release 1.0 pass on the layout.

Hand-off parasitics
-------------------

``make fe-mask-views`` on the new layout checked its views, and the timing
check of the views found the two-class ECO's worst path at -0.020 ns, where
sign-off gives +0.017 ns. Every revision's views were about 35 ps short of
sign-off (two-class release 1.0 +0.039 ns against +0.074 ns, base +0.678 ns
against +0.713 ns). The views took their SPEF from the place-and-route
program's extraction of the final database. Scratch extractions of the
two-class ECO layout, timed with the hand-off netlist and constraints at the
slow corner, located the difference:

==========================================================  ============
extraction                                                  worst setup
==========================================================  ============
views until now: final database, no Via3 resistance         -0.020 ns
the same with 20 ohm a Via3 cut                             -0.026 ns
the place-and-route program, final DEF, 20 ohm a Via3 cut   -0.050 ns
OpenROAD, final DEF, 20 ohm a Via3 cut (as the ECO stage)   +0.017 ns
sign-off                                                    +0.017 ns
==========================================================  ============

The views now extract as the ECO stage does (``b39042a``). ``make
views-check`` then rebuilt and checked the views of all four configurations,
and their timing with the hand-off netlist, SPEF and constraints gives
sign-off's worst slacks to within 1 ps:

==============================  ======================  ======================  ======================
configuration                   func setup, slow        func hold, fast         shift setup, slow
==============================  ======================  ======================  ======================
``conc_core``                   +0.713 ns (was +0.678)  +0.076 ns               +4.657 ns
``conc_core_twoclass``          +0.074 ns (was +0.039)  +0.060 ns               +2.225 ns
``conc_core_fe_mask``           +0.707 ns (was +0.674)  +0.095 ns               +4.114 ns
``conc_core_twoclass_fe_mask``  +0.017 ns (was -0.020)  +0.064 ns               +0.711 ns
==============================  ======================  ======================  ======================

The LEF of each ECO revision still equals its release's apart from the
antenna figures of 5 pins in the base and 9 in the two-class revision, and
the pin order is identical. Release 1.0's views as built at ``f465072``
carry the old extraction.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran as one command in r21's clean
clone of the project, moved to ``fdd7082``, from 05:05 to 08:59 on the
machine's clock. Only the ECO scripts and the two-class ECO's sign-off
configuration had changed since r21, so make rebuilt both ECO layouts and
kept the release 1.0 stages that r21 had built from an empty ``build/``. Both
ECO layouts' final DEFs and stage input hashes equal the working build's,
and the base ECO's DEF and netlist equal r21's. The views scripts changed
after this run (``b39042a``), and ``make signoff`` does not read them.

================================  ==============================================================  =============================================================================================
configuration                     sign-off                                                        project's own checks
================================  ==============================================================  =============================================================================================
``conc_core``                     SIGNOFF PASS, 29 passed, ``record`` not applicable              clock report on the tree's and the final layout, scan shift, reset x and reset domains pass
``conc_core_twoclass``            SIGNOFF PASS, 30 passed, ``record`` not applicable              pass, except the clock report on the final layout (``twoclass_final_clock``, release 1.0)
both revisions                    ``make compare-floorplans`` and ``make compare-routed`` pass
``conc_core_fe_mask``             SIGNOFF PASS, 30 passed, ``record`` not applicable              pass, and the comparison with the release passes
``conc_core_twoclass_fe_mask``    SIGNOFF OPEN, 29 passed, open: goals (1,209 nets)               pass (clock 2.945 ns and 0.534 ns), and the comparison with the release passes
================================  ==============================================================  =============================================================================================

The command exits with status 2, because release 1.0's two-class clock
report fails and the two-class ECO is open. ``--record`` renewed
``runs/signoff.csv`` from these runs. Its rows of both release 1.0 revisions
and of the base ECO came out unchanged.

What was not run
----------------

The clock report estimates wire parasitics from placement, on the final
layouts as on the clock tree's. With the ECO's extraction of r21's layout
the register's clock arrived at 2.790 ns, where the report gave 3.056 ns, so
the report's figures are the higher of the two and are the ones recorded.
Release 1.0's two-class layout is unchanged and keeps its clock miss, since
the release is rebuilt as released. The base ECO has no skew chain, and its
final DEF and netlist came out equal to r21's. No probe of this run was kept
as a script.
