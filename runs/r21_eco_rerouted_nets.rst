r21: rerouted nets of the release 1.1 ECO, and ``make signoff`` from a clean checkout
=====================================================================================

Run r20 left the two-class ECO over its own budget of rerouted nets: 1,378
against 808 (``conc_core_twoclass_fe_mask:goals:nets_rerouted``). This run
finds where those nets are, makes two more attempts on the ECO scripts, and
runs ``make signoff`` as one command from a clean checkout.

Where the rerouted nets are
---------------------------

The sign-off compares the wires of every net with the release's final DEF.
In r20's two-class layout 234 nets are new, 222 released nets changed their
pins, and 940 released nets with the same pins have a different wire. Of
those 940, about 760 lie in the south of the spine (x 800 um to 1,200 um,
y 130 um to 390 um), and most of their changes are jogs shorter than 40 um.
The base revision has 131 such nets.

In the two-class revision the only free sites near the control registers are
among the readout engine's slot registers, at 75% to 90% cell density. The
released wires there use 80% to 96% of the Metal4 tracks (wire length per
25 um tile of r17's layout), against 55% to 70% 150 um further south. The
ECO's own legalizer puts the 30 cells of the address decode, the read path
and the mask registers' hold multiplexers into these gaps, and the detailed
router moves the released wires round each new pin. It starts from 771
violations in the patch stage (173 in the base) and keeps every move that it
made on the way.

Attempts
--------

=========  =====================================================  ==========  ===========
attempt    change                                                 two-class   base
=========  =====================================================  ==========  ===========
r20        released wires free to move                            1,378       579
1          released wires built again after the route             1,210       571
           (``c54c3e8``)
2          hold multiplexers beside their registers, three        1,195       560
           routes (``1cc2df4``)
final      attempt 2 with a channel's own cells in that channel   1,194       560
           (``5715b4b``, see below)
=========  =====================================================  ==========  ===========

Nets rerouted as the sign-off counts them (``signoff run --only
frozen,goals`` on each layout; ``cells_moved`` 0 and the frozen items pass in
all).

1. After each detailed route the ECO now rebuilds the wire of every released
   net whose pins it left alone, from the wire as it was before the edit,
   and runs the router's check. A released net that meets a violation gets
   the router's wire again, until none is left. In the patch stage the
   router moved 918 released wires in the two-class revision and 185 came
   back, and 9 of 126 in the base. The others were moved to make room.
2. The hold multiplexers of the mask registers now go beside their
   registers. Before, they stood in the gaps beside the read multiplexer,
   and their loop to the registers, which stand beside ``FE_DELAY``'s
   registers 650 um further north in this revision, crossed the crowded
   part of the spine twice. Changed nets that meet a released wire after a
   route are routed again round it, up to three routes. In the patch stage
   the router moved 865 released wires and 241 came back. The first repair
   round then gave back most of the gain. Its useful-skew step delayed the
   clocks of ``u_readout.packet_body[272]`` and ``[368]`` by two buffers
   each, which moved 208 released wires, of which 61 came back.

Probes of the patch stage alone, with the scripts changed by hand and not
kept, gave no better count of released nets with a new wire than r20's 927
in that stage: ``dont_touch`` on the unchanged nets (927, the router does not
keep their wires for it), the unchanged nets as ``-first_nets`` of the
router (927), global routing with 10 or 50 congestion rounds (952), one to
three sites of padding on each new cell (864 to 929), and the median instead
of the mean of the connected pins as a cell's target (967).

In the final two-class layout 736 released nets with unchanged pins have a
new wire, 605 of them in the same part of the spine. The miss stays in
``signoff/pending`` with the best figure, 1,194. The budget of 2.25 nets for
each budgeted cell did not allow for released neighbours in a spine that is
this full, and the ECO cannot move the crowding cells.

Shift-mode setup of the two-class ECO
-------------------------------------

Run r20 left unexplained why the two-class ECO's setup slack in the
``shift`` mode at the slow corner fell from +2.225 ns to +0.623 ns. The
worst path of that mode is the control port's read path from
``u_ctl_port.access_addr[4]`` (``clk_ctl``) to
``u_ctl_regs.access_rdata[5]`` (``clk_main``), which both modes bound with
``set_max_delay`` at one ``clk_main`` period::

   0.6866    1.3520 ^ fanout11093/X (sg13g2_buf_1)        100 fF
   0.5306    6.5965 v _21211_/Y (sg13g2_inv_1)            102 fF
   0.6327    7.2292 v eco_fe_mask_read_5/X (sg13g2_a21o_1)  67 fF
   0.6228   slack (MET)

The new read gate stands in the nearest free gap, 230 um south of the read
data register, so the released inverter that fed the register and the gate
itself each drive a wire of that length, and the ECO's repair put a
``buf_1`` on the address bit that gained loads. The release's path reached
the register with 2.2 ns to spare. The path is met in both modes, and
attempt 2 leaves the gate in the same gap.

The final layouts
-----------------

Whole sign-off runs of both ECO configurations on the layouts of
``5715b4b`` (``make fe-mask-signoff-base``, ``make
fe-mask-signoff-twoclass``), against r20's::

   SIGNOFF PASS conc_core_fe_mask: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN conc_core_twoclass_fe_mask (not signed off): 30 passed; open: goals; ...
        fail nets_rerouted: 1194 (at most 808) [open: ...]

============================================  ==========================  ==========================  ==========================  ==========================
figure                                        base 1.1, r20               base 1.1, r21               two-class 1.1, r20          two-class 1.1, r21
============================================  ==========================  ==========================  ==========================  ==========================
setup WNS, func, slow / typ / fast (ns)       +0.707 / +3.258 / +3.468    +0.707 / +3.260 / +3.468    +0.089 / +2.856 / +3.248    +0.022 / +2.864 / +3.253
setup WNS, shift, slow / typ / fast (ns)      +4.117 / +5.814 / +6.746    +4.114 / +5.805 / +6.741    +0.623 / +3.851 / +5.584    +0.709 / +3.907 / +5.637
hold WNS, func, fast / typ / slow (ns)        +0.094 / +0.140 / +0.198    +0.095 / +0.140 / +0.198    +0.064 / +0.136 / +0.205    +0.064 / +0.136 / +0.205
hold WNS, shift, fast / typ / slow (ns)       +0.094 / +0.140 / +0.198    +0.095 / +0.140 / +0.198    +0.064 / +0.136 / +0.205    +0.064 / +0.136 / +0.205
TNS, every mode and corner                    0                           0                           0                           0
clk_main latest sink / skew, final (ns)       2.378 / 0.350               2.378 / 0.350               3.056 / 0.645               3.056 / 0.645
power at the workload (mW)                    46.6                        46.6                        54.6                        54.6
static IR drop, worst rail                    0.32% (3.85 mV)             0.32% (3.85 mV)             0.21% (2.51 mV)             0.21% (2.50 mV)
cells (sign-off count)                        30,775                      30,775                      36,295                      36,297
cell area (um²)                               634,189                     634,189                     699,526                     699,540
cells added / moved / removed                 231 / 0 / 0                 231 / 0 / 0                 234 / 0 / 0                 236 / 0 / 0
nets rerouted (budget)                        579 (770)                   560 (770)                   1,378 (808)                 1,194 (808)
nets across the channel mouths                unchanged                   unchanged                   273 to 276 at one mouth     273 to 276 at one mouth
============================================  ==========================  ==========================  ==========================  ==========================

The two-class revision's worst setup path is now
``u_readout.line_number[2]`` to ``u_derand.g_half[0].write_data[39]``
at +0.022 ns. In r20 the patch left that register 0.068 ns short and the
first repair round delayed its clock by three buffers. Here the patch leaves
it just met, so the repair's useful-skew step, which takes only failing
registers, leaves it alone. The repair instead delayed the clocks of
``u_readout.packet_body[272]`` and ``[368]``, which the patch left 0.058 ns
short, by two buffers each. Own checks on both final layouts: scan shift
passes (chains of 841 to 849 and 48 flip-flops in the base, 875 to 886 and
48 in the two-class revision), the reset and reset-domain checks pass, and
``scripts/compare_layouts.py`` finds the outline, rows, macros, pins and grid
of each ECO layout identical to its release's. The clock report passes in
the base and fails in the two-class revision as before. ``make
fe-mask-views`` built the hand-off views of both final layouts and checked
them against each layout. Their LEF equals the release's apart from the
antenna figures of 5 pins in the base and 9 in the two-class revision, whose
nets were routed again, and the pin order is identical.

A hold buffer outside its channel
---------------------------------

The whole sign-off of attempt 2's two-class layout failed the electrical
check::

   FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst
        u_lat_store.g_stub[0].u_sram.u_macro/A_DIN[51] 0.748 ns (at most 0.5952)

The last repair round padded hold at that macro pin with a ``buf_1`` behind
the release's hold buffer, which stands in the lower stub channel. The ECO's
legalizer kept every new cell out of the channels and moved the buffer
680 um west into the spine, so it drove a wire there and back, and both
wires crossed the channel's mouth (237 to 239 nets). The change in attempt 1
or 2 did not cause this; which endpoints the hold repair pads follows from
small changes of the routes. A cell whose pins all lie in one channel now
may take free sites in that channel outside its mouth (``5715b4b``). The
buffer now stands within 25 um of the release's, the slew check passes, and the
lower stub channel's mouth carries 237 nets as in release 1.0.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran as one command on a fresh clone of
the project, with ``build/`` a link to an empty folder, from 23:42 to 04:09 on the
machine's clock (4 h 27 min, beside other runs). The clone was made at ``1cc2df4`` and moved to ``5715b4b``
while release 1.0's sign-off was running, before make reached the ECO
stages. The two commits differ only in ``eco/fe_mask/procs.tcl``, which no
release 1.0 stage reads. The run rebuilt synthesis, both release 1.0
layouts, the patched RTL's synthesis and both ECO layouts. Both ECO layouts'
final DEFs equal those of the working build above, and so do the inputs
hashes of their stages. The command exits with status 2, because the
two-class revision's clock report fails.

================================  ==============================================================  =============================================================================================
configuration                     sign-off                                                        project's own checks
================================  ==============================================================  =============================================================================================
``conc_core``                     SIGNOFF PASS, 29 passed, ``record`` not applicable              clock report on the tree's and the final layout, scan shift, reset x and reset domains pass
``conc_core_twoclass``            SIGNOFF PASS, 30 passed, ``record`` not applicable              pass, except the clock report on the final layout (``twoclass_final_clock``)
both revisions                    ``make compare-floorplans`` and ``make compare-routed`` pass
``conc_core_fe_mask``             SIGNOFF PASS, 30 passed, ``record`` not applicable              pass, and the comparison with the release passes
``conc_core_twoclass_fe_mask``    SIGNOFF OPEN, 29 passed, open: goals (1,194 nets)               pass, except the clock report (``twoclass_final_clock``)
================================  ==============================================================  =============================================================================================

``--record`` renewed ``runs/signoff.csv`` from these runs. Its rows of both
release 1.0 revisions came out unchanged.

Clock of the two-class revision
-------------------------------

The clock report on the final two-class layouts is unchanged: 3.056 ns of
insertion delay and 0.645 ns of skew at ``u_readout.length_held[3]``, whose
clock release 1.0 delayed by three ``sg13g2_buf_1`` (``twoclass_final_clock``
in ``signoff/pending``). The two registers that this ECO's repair delayed,
``u_readout.packet_body[272]`` and ``[368]``, stay below that. A probe with
the clock report's own method, in a scratch script that was not kept, sized
the three released buffers up in place: with ``sg13g2_buf_2`` for all three
the register's clock arrives at 3.008 ns and the skew is 0.597 ns. The
insertion delay stays over the target, and an ECO may not remove a released
cell, so no such change was made. Closing it needs a layout revision of the
two-class revision whose useful-skew step keeps within the insertion delay.

