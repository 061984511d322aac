r24: spare cells on the tapeout databases, and make signoff for release 1.2
============================================================================

The spare stage puts 51 clusters of spare cells into free sites of the base's
mask ECO layout and 54 into the two-class revision's (doc/plan.rst, release
1.2, spare cells), ties every input low and routes the tie nets round the
held released wires as the mask ECO does. Its budgets were set in the plan
before the first insertion run: cells added 969 and 1,064, cells moved 0,
nets rerouted 315 and 753.

Rerouted nets of the base
-------------------------

The first insertion, with every spare on the nearest free sites and windows
at all spare pins before the first route, rerouted 466 nets. 255 of them are
the new tie nets, so the budget leaves 60 for released wires, and 211
released wires got a new wire. A spare in a free site often has a released
Metal2 wire across its pins, and the window that opens its pins frees that
wire and its neighbours. Three attempts followed:

==========================================================================  =============  =====================
attempt                                                                     nets rerouted  released, new wire
==========================================================================  =============  =====================
windows at every spare pin before the first route (on r23's layout)         466            211
windows only at the pins that the router names (on r22's layout, probe)     436            181
clear sites: the nearest free sites that no released Metal1 or Metal2
wire crosses, within 30 um of the nearest free ones, windows only for the
spares that found none, gates tied in groups of neighbours                  363            108
==========================================================================  =============  =====================

With clear sites 827 of the 969 cells stand where no released Metal1 or
Metal2 wire crosses, and the held route needs four sessions. Of its 394
windows, 370 open pin boxes, of the 142 cells that found no clear site and
of pins that the router named, and 24 free held nets that a violation named.
108 released wires keep a new wire, and the window check puts every one of
them in a window. Which windows freed how many is in the check's CSV output
(``window_use.csv``). The budget is missed by 48 nets and stays
in signoff/pending (``conc_core_spare:goals:nets_rerouted``). A slack of 3 um
instead of 30 um moved 120 wires and a slack of 30 um with windows at every
pin 119, so the slack was kept at 30 um, below the distance rule's margins.

Two-class revision
------------------

On the two-class mask ECO layout of run r23 the cover takes 54 clusters,
two fewer than the plan counted on release 1.1's layout, and 820 registers
have no site within 180 um and are covered within 330 um. The stage adds
1,026 cells, 756 spares and 270 tie cells, of which 750 stand clear of
released Metal1 and Metal2 wires. The held route did not converge: its
first seven sessions opened 11, 3, 36, 41, 40, 57 and 132 windows for pins
without access and nets left unrouted, and the ECO database's check was never
reached. The spine has almost no free sites, so many spares stand far from
their clusters' sites, among wires that the held route cannot pass. The run
was stopped after 45 minutes, and release 1.2 has no two-class tapeout
database (``twoclass_spare_layout`` in signoff/pending).

Cells added
-----------

The two-class column counts the cells that the stopped run inserted.

=============  ==========  ==========  =============================================
kind           base        two-class   cells
=============  ==========  ==========  =============================================
flip-flop      102         108         ``sg13g2_sdfrbpq_1``
gate           459         486         NAND, NOR, AND-OR-invert, AND-OR, multiplexer,
                                       exclusive OR, OR
inverter       102         108         ``sg13g2_inv_2``
buffer         51          54          ``sg13g2_buf_4``
tie            255         270         ``sg13g2_tielo``
all            969         1,026       function's placed cells: 30,776 and 36,327
=============  ==========  ==========  =============================================


Figures
-------

Base revision, the mask ECO layout (before, run r23) against the spare
layout (after), from the sign-off runs and the project's own checks. Slacks
are in ns, worst of each mode and corner, and TNS is 0 in every case.

=========================================  ===================  ===================
figure                                     before               after
=========================================  ===================  ===================
func, slow: setup, hold                    +0.702, +0.198       +0.702, +0.198
func, typical: setup, hold                 +3.260, +0.140       +3.260, +0.141
func, fast: setup, hold                    +3.469, +0.091       +3.469, +0.091
shift, slow: setup, hold                   +4.065, +0.198       +4.058, +0.198
shift, typical: setup, hold                +5.790, +0.140       +5.787, +0.141
shift, fast: setup, hold                   +6.734, +0.091       +6.733, +0.091
``clk_main`` insertion delay, skew         2.378, 0.350 ns      2.378, 0.350 ns
power at the workload, IR drop             46.63 mW, 0.32%      46.63 mW, 0.32%
placed cells, cell area                    30,776, 634,196 um²  31,745, 648,724 um²
north band, densest tile (final layout)    51.6%                53.1%
nets across the four channel mouths        249, 240, 228, 221   249, 240, 228, 221
scan chains                                845 to 849, and 48   the same; 102 spare flip-flops off them
=========================================  ===================  ===================

The north band's placement limit of 50% applies to the placed layout, which
the ECO stages keep. The final layouts, with the clock tree, repair buffers,
the mask ECO's cells and the spares, reach 53.1% in the densest tile. The
spares draw no dynamic power, since every input is tied, and their leakage
does not show at this precision.

Distance rule (``make spare-list-base``): every one of the 5,954 registers
has two spare flip-flops within 307.1 um (limit 360 um) and twelve spare
gates within 196.6 um (limit 250 um).

Released nets with a new wire (``make window-use-spare-base``): 108, in 159
of the 394 windows, none outside a window.

Sign-off
--------

The sign-off runs of release 1.2 were made in a clean clone of the project
with ``build/`` a link to an empty folder. ``make signoff`` was started
there at 13:01 on the machine's clock and built both release 1.0 layouts.
It was stopped three times, at 14:10, 14:44 and 15:14, when the two-class
mask ECO's repair round showed the faults that ``0292089``, ``c950c6e`` and
``29166f6`` mend (run r23), and the clone was moved to each of them. The
remaining layouts and all runs then went as their own make targets, so that
the runs of finished layouts could start while the two-class layouts were
still being built: the mask ECO and spare layouts
(``make fe-mask-layout-twoclass``, ``make spare-layout-base``,
``make spare-layout-twoclass``), the sign-off runs with ``SIGNOFF_ARGS=--record``
(``make signoff-run-NAME``, four side by side from 16:05 and the two-class
mask ECO's from 16:46), and the own checks (``own-checks``,
``twoclass-own-checks``, ``compare-floorplans``, ``compare-routed``,
``fe-mask-own-checks-*``, ``spare-own-checks-base``, ``window-use-*``).
``make signoff`` therefore did not run as one command, and its time is not
recorded.

================================  ======================================================================  ===================================================================================
configuration                     sign-off                                                                project's own checks
================================  ======================================================================  ===================================================================================
``conc_core``                     SIGNOFF PASS, 28 passed                                                 clock report on the tree's and the final layout, scan shift, reset x, reset domains
                                                                                                          and the floorplan check pass
``conc_core_twoclass``            not finished (see below)                                                              pass, except the clock report on the final layout (``twoclass_final_clock``)
both revisions                    ``make compare-floorplans`` and ``make compare-routed`` pass
``conc_core_fe_mask``             SIGNOFF PASS, 29 passed                                                 pass, and the comparison with the release and the window check pass
``conc_core_twoclass_fe_mask``    SIGNOFF FAIL, 25 passed; failed: frozen, slack, clocks; open: goals                                                              fail: clock report 3.683 ns and 1.272 ns; scan shift, reset x, reset domains, the
                                                                                                          comparison with the release and the window check pass
``conc_core_spare``               SIGNOFF OPEN, 28 passed, open: goals (363 nets rerouted against 315)    pass: clock report, scan shift, reset x, reset domains, comparison, spare list and
                                                                                                          window check
``conc_core_twoclass_spare``      not run, the layout did not finish                                      not run
================================  ======================================================================  ===================================================================================

The lock check is not applicable in the clean clone, which has no locked
limits beside it to compare with. The base runs took 102 minutes side by
side, most of it in the DRC with the extra rules (6,060 s). ``--record``
renewed ``runs/signoff.csv`` from these runs: release 1.0's base rows came
out unchanged, the base mask ECO's rows took r23's figures, and the base
spare configuration's rows were added. The two-class mask ECO's sign-off run (16:46 to 18:15) failed slack
(-0.064 ns and -0.061 ns), clocks (one clock pin's slew at 163.6 ps against
150 ps) and frozen (the stale exception named below), and its goals were
open (1,670 nets rerouted, 266 cells added, 0 moved). Its DRC, LVS, power
(54.8 mW) and IR drop (0.21%) checks passed. The pending rows of its slack
and clock misses were written while it ran, so it reports them as failed.
``--record`` renewed its rows of ``runs/signoff.csv`` with release 1.2's
figures. The release 1.0
two-class run was stopped by the machine's memory limit while six runs and a
CI run shared the machine, and its second run had not ended either. That
layout is unchanged since release 1.0 and passed in run r22.

Lines of the sign-off logs (``build/signoff/*.log`` of the clean clone)::

    SIGNOFF PASS conc_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS conc_core_fe_mask: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    OPEN  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 363 (at most 315) [open: ...]
    SIGNOFF OPEN conc_core_spare (not signed off): 28 passed; open: goals; not applicable: lock, ...

    conc_core_twoclass_fe_mask:
            fail setup/func/slow_1p08V_125C: -0.063776 ns (at least 0), u_fc_decode.phase[1]$_DFF_PP0_/Q
              to u_lat_store.g_stub[0].g_part[1].u_write_gate.u_cell_copy1/GATE; 2 of 13498 endpoints miss
            fail setup/shift/slow_1p08V_125C: -0.061033 ns (at least 0), u_ctl_port.access_addr[6]$_DFFE_PP_/Q
              to u_ctl_regs.access_rdata[4]$_DFFE_PP_/D; 1 of 13535 endpoints miss
            fail slew/func/typ_1p20V_25C: 163.58 ps (at most 150), u_fe_input.port_mask[2]$_DFFE_PP0P_/CLK
            fail listed: 1 frozen.except names that match no change: skew_0_010969

What was not run
----------------

- ``make signoff`` as one command, for the reason above.
- The two-class spare stage did not finish, so its sign-off run, its own
  checks, its window check, its spare list and its views were not run, and
  ``doc/layout_twoclass_spare.png`` was not made.
- The two-class mask ECO's sign-off run failed its ``frozen`` check on the
  configuration's exception for ``skew_0_010969``, which release 1.1's
  repair removed and release 1.2's keeps. The exception was taken out of
  ``signoff/conc_core_twoclass_fe_mask.toml`` after the run, and the check
  was not run again.
- ``make views`` and ``make views-check`` of the release 1.0 revisions and
  of the mask ECO layouts were not run again. The base tapeout database's views were built and
  checked (``make spare-views-base``): the abstract's geometry and pin order
  equal release 1.0's, the antenna figures of 5 pins differ, and the views'
  timing equals sign-off's.
- The sign-off runs shared the machine with the layouts and a CI run, so
  their times are not those of a quiet machine.
