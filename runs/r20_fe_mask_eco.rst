r20: the front-end mask as an ECO on both revisions (release 1.1)
=================================================================

The front-end mask (``FE_MASK``, plan section "Release 1.1") was added to
the released final databases of both revisions by ``make fe-mask-layout``:
the patch script, the two repair rounds, fill and GDS. Each ECO took about
15 minutes at 6 threads. The figures below are those of the last run of
each revision, whose scripts are the committed ones.

Attempts
--------

The first runs found seven faults of the ECO scripts, each on the two-class
revision or on the sign-off's reading of a first layout:

1. The flow's legalizer moved the two-class revision's control-side cells
   up to 495 um into the upper hit channel and its mouth, because the spine
   there is 95% to 106% full (60 um tiles) from 300 um to 840 um above the
   core origin, where that revision's control logic sits. The legalizer
   takes no placement blockage and takes fill as free space, so the ECO has
   its own legalizer, which moves each new cell to the nearest free sites
   outside the channels and their mouths.
2. ``repair_design`` on the placement estimate put 8 buffers on released
   nets inside the channels (base). The repair of the patch now sees only
   the new and changed nets.
3. The new registers took their clock, reset and scan neighbours at their
   first targets. A mask register legalized 400 um away then stretched a
   released reset net, and reset recovery failed by 0.22 ns (two-class).
   They now take them where they are legalized.
4. The sign-off's electrical check failed on 128 ports that reached the OR
   gates with no buffer between. The OR gates now stand behind the ports'
   input buffers.
5. Incremental global routing rerouted released nets round the congestion
   that the new nets met, and the two-class revision's readout to
   derandomizer path lost 0.19 ns (the net of ``rebuffer6073`` went from
   0.145 to 0.196 pF). The incremental route now takes no congestion
   rounds. What the patch still costs that path family (0.068 ns short at
   ``u_derand.g_half[0].write_data[39]`` after the patch of the last run)
   is closed in the first repair round by the release's useful-skew step,
   which delays that register's clock by three buffers.
6. A tree net named as a leaf also drove clock buffers and a clock gate, and
   the port mask register that joined it was clocked at 1.912 ns, 0.4 ns
   before the other registers (skew 1.145 ns). Only nets whose sinks are all
   registers are taken as leaves now.
7. The sign-off's frozen check failed the two-class ECO on 7 released cells
   in the spine (465 um above the core origin) that the resizer had shifted
   by one site to make room for its buffers. Locking the released cells
   during the repairs kept them, but the buffers then stood far from their
   nets, and a repair round ended with hold at -0.551 ns after delaying the
   clocks of channel registers, whose buffers could only stand outside the
   channel. The scripts now let the resizer work as before, put every
   shifted released cell back and legalize the buffers, and the useful-skew
   step leaves registers in the channels alone.

Result
------

Whole sign-off runs of the four configurations (``build/signoff/full``,
``twoclass``, ``base_fe_mask``, ``twoclass_fe_mask``, recorded in
``runs/signoff.csv`` for the ECO configurations), the own clock report and
the floorplan check's figures on the final layouts. Slacks are extracted
with 5% OCV.

============================================  ==========================  ==========================  ==========================  ==========================
figure                                        base 1.0                    base 1.1                    two-class 1.0               two-class 1.1
============================================  ==========================  ==========================  ==========================  ==========================
setup WNS, func, slow / typ / fast (ns)       +0.713 / +3.260 / +3.469    +0.707 / +3.258 / +3.468    +0.074 / +2.858 / +3.248    +0.089 / +2.856 / +3.248
setup WNS, shift, slow / typ / fast (ns)      +4.657 / +6.111 / +6.923    +4.117 / +5.814 / +6.746    +2.225 / +4.751 / +6.121    +0.623 / +3.851 / +5.584
hold WNS, func, fast / typ / slow (ns)        +0.076 / +0.140 / +0.198    +0.094 / +0.140 / +0.198    +0.060 / +0.136 / +0.205    +0.064 / +0.136 / +0.205
hold WNS, shift, fast / typ / slow (ns)       +0.094 / +0.140 / +0.198    +0.094 / +0.140 / +0.198    +0.060 / +0.136 / +0.205    +0.064 / +0.136 / +0.205
TNS, every mode and corner                    0                           0                           0                           0
clk_main latest sink / skew, final (ns)       2.340 / 0.312               2.378 / 0.350               3.056 / 0.645               3.056 / 0.645
power at the workload (mW)                    46.4                        46.6                        54.2                        54.6
static IR drop, worst rail                    0.32% (3.82 mV)             0.32% (3.85 mV)             0.21% (2.50 mV)             0.21% (2.51 mV)
cells (sign-off count)                        30,544                      30,775                      36,061                      36,295
cell area (um²)                               631,047                     634,189                     696,359                     699,526
utilization of the free area, final           56.8%                       57.1%                       62.7%                       63.0%
north band, highest tile, final               51.6%                       51.6%                       58.1%                       58.1%
cells added / moved / removed                                             231 / 0 / 0                                             234 / 0 / 0
nets rerouted (budget)                                                    579 (770)                                               1378 (808)
nets across the channel mouths                249, 240, 228, 221          unchanged                   266, 273, 237, 310          273 to 276 at one mouth
============================================  ==========================  ==========================  ==========================  ==========================
TSETUP 0.088515 THOLD 0.064128 AREA 699525.5904 power 54.631444081488716 ir 0.20883333333333334

The sign-off verdicts::

   SIGNOFF PASS conc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS conc_core_twoclass: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS conc_core_fe_mask: 30 passed; not applicable: rebuilt, levels, faults, record
   FAIL  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 1378 (at most 808)
   SIGNOFF FAIL conc_core_twoclass_fe_mask (not signed off): 29 passed; failed: goals; ...

and the ECO's frozen checks, against each revision's release 1.0 layout
(ports, pins, pin order, outline, placement; 0 changes in each item), and
the goals of the ECO's own budgets, base then two-class::

   PASS  frozen       5 of 5 items passed, 1059 s
   goals  cells_added 231 (at most 342), cells_moved 0 (at most 0), nets_rerouted 579 (at most 770)
   PASS  frozen       5 of 5 items passed, 605 s
   goals  cells_added 234 (at most 359), cells_moved 0 (at most 0), nets_rerouted 1378 (at most 808)

The two-class ECO misses its own budget of rerouted nets. The detailed
router rerouted released neighbours of the changed nets in a spine that is
95% to 106% full, where the base's stays within its budget. The miss stands
in ``signoff/pending``. With it every failed item is listed, which the
sign-off reports as OPEN, not PASS. The whole run was not repeated with the
row in place; a run of the frozen and goals checks alone shows the row
taken (``[open: ...]``) beside the goals that need the other checks'
figures.
No second attempt was run. The ECO's setup margin in the shift mode at the
slow corner fell from +2.225 to +0.623 ns in the two-class revision and from
+4.657 to +4.117 ns in the base. It is met, and its path was not analysed
here.

Both ECO revisions pass the own checks (scan shift through all chains,
four-state reset, reset domains, comparison with the release's final
layout: outline, rows, macros, pins and grid the same) but the two-class
revision's clock report, whose miss comes from release 1.0 unchanged
(3.056 ns and 0.645 ns at ``u_readout.length_held[3]``,
``twoclass_final_clock``). The views of both ECO revisions were built and
checked, and their LEF differs from the release's only in the antenna
figures of 7 (base) and 10 (two-class) front-end pins, whose nets were
routed again. The pin files are identical.

.. image:: ../doc/layout_twoclass_fe_mask.png

Cells added, by kind:

==================================================  ======  =========
kind                                                base    two-class
==================================================  ======  =========
OR gates behind the front-end input buffers         128     128
registers (``FE_MASK`` and the port masks)          16      16
enables, decode, read path and load enable          36      36
drivers and receivers of the nine spine wires       18      18
repair and hold buffers                             33      33
useful-skew buffers                                 0       3
total                                               231     234
==================================================  ======  =========

No new cell stands in a channel or a mouth. The nets across the mouths
(``scripts/mouth_budget.py`` on the final layouts) are unchanged in the base
revision. In the two-class revision the upper hit channel's mouth carries 3
nets more (273 to 276): port 3's registers stand inside that channel, so the
nets from its OR gates at bits 5 and 6 cross the mouth where the nets from
its input buffers did, and the clock leaf that took port mask 2 now has a
sink outside the channel. The other mouths are unchanged. The mouth margin
stays open as before (``mouth_margin``).

The new registers joined the chains in front of their nearest registers.
The chains hold 845, 849, 844, 843, 842, 841, 842 and 48 flip-flops in the
base revision and 879, 886, 875, 877, 875, 877, 876 and 48 in the two-class
revision, and the scan shift passes through all of them on the final
netlists.

Static IR drop
--------------

Release 1.0 left open why the two-class revision's static drop (0.21%,
r17) is below the base's (0.32%) at 17% more power. ``scripts/ir_hotspot.py``
on the sign-off runs' drop analysis gives the cause: the worst drop is set
by a few rail segments at the west edge of the spine, not by the total
power. Between the hit block (east edge at 853 um) and the first via stacks
down from TopMetal1 (VDD at x = 930.88 um, VSS at 893.08 um) the rails are
fed from one end only, because the stripe over the macros' edge has no
stack down to them. The drop at a segment's far end follows the current of
the cells on it:

==============================  =============================  =============================
rail                            base                           two-class
==============================  =============================  =============================
VDD, y = 808.92 um              97.7 uA, 3.82 mV (worst)       58.7 uA
VDD, y = 597.24 um              0.6 uA                         73.8 uA, 2.01 mV
VSS, worst                      1.17 mV                        84.3 uA, 2.50 mV (worst)
total power                     46.4 mW                        54.3 mW
==============================  =============================  =============================

In the base the port registers of ports 2 and 3 and two clock leaf buffers
share the VDD rail at 808.92 um. The two-class placement puts other logic
there, and its heaviest segments carry less current, although the revision
draws more in all. After the ECO the base's worst node is on the same rail,
98.0 uA and 3.85 mV (0.32%). The two-class revision's worst node is the same VSS node, 84.6 uA and 2.51 mV (0.21%).

Testbench
---------

The patch adds the mask to the reference model and to the existing
testbench runs, because the sign-off takes twelve runs at most and all
twelve were in use. The registers, align, main_reset, ctl_reset and
workload runs now write and read ``FE_MASK``. The workload runs twice, with
the mask at 0 and with one chip masked that fills every slot, and prints the
worse figures. The new checks fail on the release 1.0 RTL, on a mask applied
after the delay, on a mask taken one phase early and on a bench edge four
slots late. The 33 mutants placed by hand in the new RTL lines are caught
in both revisions. Known weaknesses of these checks:

* A slot whose mask edge falls between the request's sample and the
  acknowledge may take either value, so an RTL edge off by about one slot
  in that window passes.
* Windows that contain such a slot hold at most two stubs a crossing, so
  ``TRUNC_COUNT`` and ``HIGH_DROPS`` are checked with a mask only where its
  edge is settled. The push-out case of DR-28 is covered by a model test
  only.
* Not exercised: a mask write that meets a ``clk_main`` reset, scan mode, a
  mask change and a threshold write in one window, and more than one
  masked chip at the full workload rate.
* The mask checks have no run of their own and depend on the state that
  the runs around them leave.

What was run and what was not
-----------------------------

Run: ``make fe-mask-layout`` for both revisions, then the whole sign-off of
each of the four configurations (``signoff run``, the ECO configurations
with ``--record``), the own checks of the ECO layouts (clock report, scan
shift, four-state reset, reset domains, comparison with the release's final
layout, floorplan figures), ``scripts/mouth_budget.py`` on the final
layouts of release 1.0 and 1.1, ``scripts/ir_hotspot.py`` on the sign-off
runs' drop analysis, and the views of both ECO revisions with their check
(``make revision-views-check``) and their comparison with the release's.

Not run: a second thread count for the ECO stages, and ``make signoff`` as
one command from a clean checkout. Its parts ran one by one on this build
folder, whose release databases r19 shows to be those that a clean
checkout builds. The floorplan check's utilization and north-band limits
apply to the placed layout, which the ECO keeps, so they were not judged
on the final layouts. Its figures are given above for information.
