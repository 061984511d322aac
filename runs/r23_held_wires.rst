r23: the mask ECO routed round held released wires
====================================================

Release 1.1's two-class ECO rerouted 1,209 nets against its budget of 808
(``conc_core_twoclass_fe_mask:goals:nets_rerouted``), because the detailed
router moved about 700 released wires aside for the new pins in the south end
of the spine (runs r21 and r22). Release 1.2 routes the changed nets in a
second session of the place-and-route program, opened from a DEF of the
patched layout, in which every other routed net is a special net whose shapes
are its released wire, and copies the routes back by name (doc/plan.rst,
release 1.2). The function, the patch and the placement are those of release
1.1.

Method
------

The first sessions on the two-class patch stage showed what the held wires
leave closed:

- 98 pins of new or changed cells had no access point, most of them under
  released Metal2 wires. The router names 20 of them a run, so the first
  four or five sessions only open pin windows (Metal1 and Metal2 round each
  pin, 0.5 um margin).
- The routes then met 965 violations in the router's first pass and 878 in
  its last, in the crowded south end of the spine (x 960 um to 1,056 um,
  y 268 um to 326 um), which the router reports as more nets than tracks.
- The second session's check misses spacing violations to special wires: on
  r22's layout 74 violations appeared once the routes were copied back, 67 of
  them Metal2 spacing. The ECO's database now checks the copied routes, frees
  the held nets that each violation names, routes the nets concerned anew and
  starts the next session from the other routes.

Probes of the two-class patch stage alone, each with the scripts changed by
hand and not kept, counted the released nets that got a new wire:

=================================================================  ==================  ========
windows                                                            released, new wire  windows
=================================================================  ==================  ========
every net in the box of each violation, 1 um margin                591                 1,810
only the held nets that a violation names, 0.5 um margin           594                 2,325
the same, freed wires built again unless they meet a routed net    469                 2,311
=================================================================  ==================  ========

The last of these left the 74 violations above, so the kept script adds the
check in the ECO's database and the incremental sessions.

Three faults of the kept script showed only on the two-class repair rounds
and were fixed before the recorded runs:

- A net that the second session left unrouted got the same pin windows at
  every attempt, and the round ran out of its 30 sessions. Such a net now
  gets the box of all its pins on Metal1 to Metal5 with four times the
  margin (``1fa88c7``, with a Tcl error mended in ``0292089``).
- A violation on a via opened only the via's layer name, which frees no
  wire. It now opens the metals above and below it (``1fa88c7``).
- One Metal2 violation between a routed net and the held net ``_13993_``
  came back from the 9th to the 30th session, because the second session's
  looser check let the freed wire be built again each time. A violation that
  comes back in the same box with the same held nets now takes their wires
  off, so that the next session routes them anew (``c950c6e``).

The second session's own check counts about 32,000 violations at its last
pass (29,707 minimum-area and 2,462 spacing reports in the base's patch
stage), nearly all among the held special wires, which it checks shape by
shape. The counts below are those of the ECO database's check after the
routes came back, which is the check that the loop closes.

Result
------

Both revisions' mask ECO layouts were built by ``make fe-mask-layout-base``
and ``make fe-mask-layout-twoclass`` in a clean clone of the project at
``29166f6`` (run r24 names the sign-off runs). The counts come from the
ECO's log (``FLW-0051``, ``FLW-0063``, ``FLW-0064``) and from
``scripts/window_use.py``, which compares each final DEF with release 1.0's.

=================================================  ============  ============  ===============  ===============
figure                                             base, r22     base, r23     two-class, r22   two-class, r23
=================================================  ============  ============  ===============  ===============
nets that the patch changed                        454           442           450              443
new nets, nets with changed pins (final layout)    n/a           232, 220      n/a              266, 240
held-route sessions: patch, repair 1, repair 2     n/a           9, 2, 1       n/a              14, 12, 8
released nets with a new wire: patch               126           59            736              664
released nets with a new wire: repair 1, 2         0, 0          1, 0          n/a              518, 330
windows: patch, repair 1, repair 2                 n/a           143, 1, 0     n/a              2,451, 241, 182
released nets with a new wire, in windows          n/a           60 of 60      n/a              1,164 of 1,164
``nets_rerouted`` (budget)                         560 (770)     512 (770)     1,209 (808)      1,670 (808)
``cells_added``, ``cells_moved``                   231, 0        232, 0        230, 0           266, 0
=================================================  ============  ============  ===============  ===============

``nets_rerouted`` and ``cells_added`` are the sign-off's goals (run r24).
The two-class figure is the sum of 266 new nets, 240 with changed pins and
1,164 released nets with a new wire.

The ECO database's check after each session of the base's patch stage found
60, 16, 8, 1, 2, 1 and 0 violations, after three sessions that only opened
pin windows (21, 21 and 13). Every released net with a new wire lies in a
logged window (``make window-use-fe-mask-base``: 60 nets in 60 of 144
windows).

Timing, clock and mouths
~~~~~~~~~~~~~~~~~~~~~~~~

Setup and hold slack at sign-off, in ns, worst of each mode and corner. TNS
is 0 wherever the worst slack is positive. The two-class layout's TNS is
-0.125 ns in functional mode (2 endpoints) and -0.061 ns in scan shift mode
(1 endpoint) at the slow corner.

=====================================  ==============  ==============  ===============  ===============
mode, corner                           base, r22       base, r23       two-class, r22   two-class, r23
=====================================  ==============  ==============  ===============  ===============
func, slow: setup, hold                +0.707, n/a     +0.702, +0.198  +0.017, n/a      -0.064, +0.206
func, typical: setup, hold             n/a             +3.260, +0.140  n/a              +2.860, +0.136
func, fast: setup, hold                n/a, +0.095     +3.469, +0.091  n/a, +0.064      +3.251, +0.060
shift, slow: setup, hold               n/a             +4.065, +0.198  +0.711, n/a      -0.061, +0.206
shift, typical: setup, hold            n/a             +5.790, +0.140  n/a              +3.397, +0.136
shift, fast: setup, hold               n/a             +6.734, +0.091  n/a              +5.334, +0.060
=====================================  ==============  ==============  ===============  ===============

The base's clock report on the final layout gives 2.378 ns of insertion
delay and 0.350 ns of skew, as in r22, and its scan chains hold 845, 849,
844, 843, 842, 841, 842 and 48 flip-flops. The nets across the four channel
mouths are those of release 1.0 (249, 240, 228 and 221, by
``scripts/mouth_budget.py``). The two-class figures follow below.

Two-class revision
~~~~~~~~~~~~~~~~~~

The two-class revision is worse in release 1.2 than in release 1.1 on every
figure but the patch stage's moved wires. The patch stage needs 14 sessions:
five open pin windows for 98 closed pins, three more open 582, 529 and 1,114
windows for violations in the crowded south end of the spine, and the ECO
database's check then finds 74, 33, 18, 10, 3, 2 and 0 violations. It gives
664 released nets a new wire, against 736 in r22, but leaves the changed
nets longer, and the patched layout ends at -0.738 ns of setup slack (TNS
-1.428 ns).

The first repair round then delays the clock of
``u_readout.packet_body[200]`` by eleven buffers and two other registers'
by two for useful skew, and keeps release 1.0's skew buffer
``skew_0_010969``, because removing it would cost more setup slack than it
has (0.167 ns against its 0.128 ns). Some nets that the repair changed
stayed unrouted among the held wires (the router reported opens, and the
clock tree's wider spacing broken on clock nets such as
``clknet_0__00683_``) until the box of all their pins was opened on every
layer. In one session that freed 6,782 held wires, and 518 of them
kept a new wire. The second round moved 330 more. The final layout ends at
-0.064 ns in functional mode and -0.061 ns in scan shift mode at the slow
corner, and its clock report gives 3.683 ns of insertion delay at
``u_readout.packet_body[200]`` and 1.272 ns of skew. The scan chains hold
879, 886, 875, 877, 875, 877, 876 and 48 flip-flops, and reset x and reset
domains pass. The upper hit channel's mouth carries 277 nets against release
1.0's 273 (r22: 276), and the other three mouths are unchanged (266, 237 and
310).

=================================  ===============  ===============
figure                             two-class, r22   two-class, r23
=================================  ===============  ===============
setup slack after the patch        n/a              -0.738 ns
setup slack after repair 1         n/a              -0.545 ns
final setup slack, func, slow      +0.017 ns        -0.064 ns
final setup slack, shift, slow     +0.711 ns        -0.061 ns
``clk_main`` insertion, skew       2.945, 0.534 ns  3.683, 1.272 ns
nets rerouted                      1,209            1,670
=================================  ===============  ===============

The held wires therefore fail the two-class revision on three counts where
release 1.1's routing failed it on one, and release 1.2's two-class mask ECO
is not signed off (signoff/pending). Two changes are indicated and were not
made in this run: windows along the global route of a net left unrouted,
rather than the box of all its pins, and a timing-driven route of the
changed nets on the setup paths, before the repair adds useful skew.

What was not run
----------------

- The per-window counts of the two-class layout stand in the window check's
  CSV output of the clean clone and are not copied here.
- The two-class repair rounds were run once more in the working copy from
  the patch stage's database to find the faults named above. Those runs are
  not kept, and their figures equal the recorded ones where they overlap.
- The two changes indicated above were not tried.
