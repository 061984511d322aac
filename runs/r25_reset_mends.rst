r25: release 1.3, both revisions laid out again with the reset mends
=====================================================================

Three faults were found at the ports of release 1.2 in both revisions
(doc/design_review.rst, DR-38 to DR-40):

- The front-end port registers and delay words reset to ``16'h0000``, a
  full slot of strip 0. With ``FE_DELAY`` written during a ``clk_main``
  reset, crossings 0 to 2 were built from those words, and window 0's header
  read ``0x8400`` (``0x8600`` in the two-class revision) with phantom stubs
  of every chip and drops counted.
- After a short ``clk_main`` reset the ``clk_main`` side carried a read out
  again and rewrote its read data 1 ps before the ``clk_ctl`` edge that took
  them with the acknowledge from before the reset.
- ``scan_en`` was held constant by case analysis in both modes, so its
  10 ns budget was timed nowhere.

Mends
-----

The delay words now reset to all ones, and the ``clk_main`` side takes no
control request before the 32nd edge after its release, which covers the
two ``clk_ctl`` cycles in which an acknowledge from before the reset can
still be taken, for ``clk_ctl`` periods up to 100 ns. A transfer
acknowledged that way is not carried out again. Shift mode no longer holds
``scan_en`` by case analysis: it has the scan ports' 10 ns budget on both
clocks, the crossing bound of shift mode now starts at the registers, and
the functional inputs' crossings in shift mode are listed in the sign-off
configuration with their reason. The hand-off views gain shift-mode timing
models with the arcs of ``scan_en``.

The testbench failed on release 1.2's RTL and passes on release 1.3's, in
both revisions (Verilator in the sign-off and the simulator):

========================  ==================================================================================
run                       first failure on release 1.2's RTL (base)
========================  ==================================================================================
``align``                 ``frame header 8400, expected 0000`` (two-class ``8600, expected 0200``), 120 errors
``main_reset``            ``LATENCY read with clk_ctl at 25.000 ns and a 5.0 ns clk_main reset 63.25 ns into
                          the request gives 01f4, expected 000b``, 70 errors
========================  ==================================================================================

The reset sweep reads ``LATENCY`` with resets of 5 to 40 ns that fall at
every 0.5 ns of the transfer, with ``clk_ctl`` at 25 ns and at 33.264 ns.
The bench may not watch signals inside the design, so the read data's
stability was checked once by a probe outside the committed bench: on
release 1.2, 6 of 908 loads of ``ctl_rdata`` at 25 ns and 27 of 666 at
33.264 ns took read data that had changed less than 8.316 ns before, and
on release 1.3 none did.

What the tests do not show: with the hold-off a delay takes effect at
crossing 10 at the earliest, when every delay word already holds port data,
so the delay words' new reset value never reaches a record and ``align``
passes on the hold-off alone. A mutant of that reset value would survive,
because no input at the ports can observe it.

Why a new layout
----------------

The first mend changes the reset value of 1,536 registers, and synthesis
keeps each such register as a reset flip-flop holding the complement of
its value, with the inversion moved into the logic around it, so the mend
changes 648 cells more than the mask RTL. The mask ECO's budgets were 342
and 359 cells, and the two-class revision had no tapeout database in
release 1.2. Both revisions were therefore laid out again by the flow from
the RTL with the mask in it, in release 1.0's floorplan.

The first placement of the base moved 65 south-edge pins, because the pin
placer spreads them by the netlist. The pins were fixed with the outline, so
every pin now comes from a table of release 1.0's placement
(``flow/pins_release_1_0.csv``, made by ``scripts/pin_table.py`` from
release 1.0 placed again at its commit). ``make compare-release`` then
finds outline, 338 rows, 14 macros, 217 pins and the grid identical to
release 1.0 in both revisions.

Layout
------

The flow ran at six threads, both revisions side by side, and took about
15 minutes a revision from synthesis to the GDS.

========================================  ========================  ======================
figure                                    base                      two-class
========================================  ========================  ======================
synthesized cells                         22,679 (22,031 without    27,087
                                          the mends)
cells at placement, utilization           27,972, 51.1%             33,056, 56.4%
north band tiles at placement             41% to 45%                47% to 51%
clock tree: insertion, skew               2.464 ns, 0.270 ns        2.722 ns, 0.385 ns
global route, tracks over capacity        239 (r17: 203)            1,263 (r17: 994)
setup after routing (flow's extraction)   +0.460 ns                 -0.242 ns
setup, hold after the ECO rounds          +0.460 ns, +0.088 ns      +0.100 ns, +0.088 ns
final clock: insertion, skew              2.464 ns, 0.270 ns        2.721 ns, 0.383 ns
router violations                         0                         0
========================================  ========================  ======================

The tracks over capacity count against the router's adjusted capacity, and
every such gcell edge still has free tracks. The two-class revision's first ECO round resized 94 cells and put in 164
hold buffers, and reached +0.078 ns. The second reached +0.100 ns. Neither
revision's ECO delayed a register's clock for useful skew, so the final
clock reports equal the clock tree's, and release 1.0's two-class clock
miss is gone. The base's worst setup path is the ``clk_main`` reset's
recovery into ``u_stub_window.list[9][1]`` through a chain of 30 buffers
that repair built for the reset net's fanout::

   Startpoint: u_main_reset.stage[1]$_DFF_PN0_
   Endpoint: u_stub_window.list[9][1]$_DFF_PP0_
     (recovery check against rising-edge clock clk_main)

The channel mouths at global routing (``scripts/mouth_budget.py`` with the
router's guides and congestion report)::

   base
   lower hit channel      190 wires on 243 tracks, worst 22 on 22 (100%)
   upper hit channel      185 wires on 265 tracks, worst 21 on 22 (95%)
   lower stub channel     176 wires on 261 tracks, worst 20 on 22 (91%)
   upper stub channel     166 wires on 287 tracks, worst 22 on 22 (100%)
   two-class revision
   lower hit channel      206 wires on 243 tracks, worst 24 on 22 (109%)
   upper hit channel      184 wires on 265 tracks, worst 23 on 22 (105%)
   lower stub channel     190 wires on 261 tracks, worst 20 on 20 (100%)
   upper stub channel     272 wires on 287 tracks, worst 24 on 22 (109%)

They stay above the 85% margin as in release 1.0 (``mouth_margin`` in
signoff/pending), and both revisions route with no violation.

Sign-off
--------

The first whole runs failed only the crossing check, on the functional
inputs' crossings in shift mode, which timing ``scan_en`` brought into its
search (159 crossings). They were listed with their reason, and the
recorded runs followed with the final testbench:

========================================  ============================  ============================
check or figure                           base                          two-class
========================================  ============================  ============================
sign-off                                  SIGNOFF PASS, 29 passed       SIGNOFF PASS, 30 passed
setup WNS, func, slow / typical / fast    +0.460 / +3.235 / +3.451 ns   +0.100 / +2.916 / +3.268 ns
setup WNS, shift, slow                    +4.163 ns                     +2.724 ns
hold WNS, func, fast / slow               +0.088 / +0.230 ns            +0.089 / +0.176 ns
hold WNS, shift, fast                     +0.083 ns                     +0.089 ns
slew, capacitance, fanout                 met                           met
antennas, routing, DRC with extra rules   0, 0, 0                       0, 0, 0
LVS                                       clean                         clean
static IR drop, worst rail (power)        0.16%, 1.93 mV (46.5 mW)      0.17%, 2.08 mV (54.6 mW)
RTL coverage, lines and branches          100%, 99.6%                   100%, 100%
mutants caught, general and control       30 of 30, 20 of 20            28 of 30, 20 of 20
rtl check, points left to random cycles   409 of 20,877                 470 of 21,594
bench figures                             771.8 kHz, 0 lost, 6 cycles   771.8 kHz, 0 lost, 6 cycles
========================================  ============================  ============================

The two-class revision's two surviving mutants are those shown unobservable
in run r14. The figures are recorded in runs/signoff.csv from these two
runs, which ran side by side and took 48 and 49 minutes, DRC most of it.

Own checks on the final layouts (``make own-checks``,
``make twoclass-own-checks``): the clock report, the scan shift through all
eight chains (844 or 845 and 48 flip-flops in the base, 878 or 879 and 48
in the two-class revision), no unknown control output after reset, reset
cones in their own domain and the floorplan check pass in both.
``make views`` and ``make views-check`` pass in both, the new shift models
included.

Against release 1.0 (runs r17 and r18), on the same floorplan:

==================  ============  ============  ==============  ==============
figure              base 1.0      base 1.3      two-class 1.0   two-class 1.3
==================  ============  ============  ==============  ==============
setup slack         +0.713 ns     +0.460 ns     +0.074 ns       +0.100 ns
hold slack          +0.076 ns     +0.083 ns     +0.060 ns       +0.088 ns
cell area (final)   631,047 um²   635,646 um²   696,359 um²     703,437 um²
power               46.4 mW       46.5 mW       54.2 mW         54.6 mW
==================  ============  ============  ==============  ==============

The base's worst setup path is now the reset's recovery path shown above.
The two-class revision meets setup without useful skew.

One command from a clean checkout
---------------------------------

``make signoff`` in a fresh clone of commit ``49f31fb``, with an empty build
folder, rebuilt both layouts, placed release 1.0 again from its commit, ran
both sign-offs side by side and the own checks and comparisons, and ended
with status 0 after 97 minutes::

   SIGNOFF PASS conc_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS conc_core_twoclass: 30 passed; not applicable: lock, rebuilt, levels, faults
   make signoff: status 0 after 97 minutes

Its final DEFs are byte for byte those of the recorded runs. Its lock check
was not applicable there, because the clone had no locked limits beside it
to compare with; the recorded runs in the working checkout passed it.

Not run: a sign-off run of release 1.2's layouts with the new constraints
(the scan enable's timing and the crossing entry apply to release 1.3
only), and the spare stage, which release 1.3 does not have.
