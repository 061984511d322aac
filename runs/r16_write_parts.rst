r16: write words in three parts
===============================

After r15 both revisions routed, but at global routing the gcell rows of
each channel mouth next to the macros' pin edges were at or one track over
their capacity in the base, and up to seven over in the two-class revision.
The write words were the largest class of wire that the mouths carry and
the only one that does not have to cross in one cycle: a macro is written
once a crossing, and a crossing is three cycles.

Change
------

Each macro's write word now reaches the registers at its pins in three
parts of eight bits a chip (doc/plan.rst, latency store), parts 0 and 1
from the front-end delay words in phases 1 and 2 and part 2 from the
record, so the macros are still written at edge *s* + 5 and no latency or
limit changes. The record no longer needs its bits 23 to 8, which the
latency store alone read, so 112 flip-flops fewer remain (128 record bits
out, 16 for the crossing's delay in). A reading of the change found that a
``FE_DELAY`` write landing between parts 0 and 1 stored a crossing that
disagreed with the frame (DR-25), so a crossing now takes ``FE_DELAY`` as
it stands at the end of its phase 0 for its record and all three parts, and
the align run writes ``FE_DELAY`` in traffic and judges every accepted
crossing's packet against its frame. That check fails with 271 errors on
the base and 227 on the two-class revision when the delay is taken in each
part's own cycle.

The check's weaknesses: the edge at which a write lands comes from the
drift of ``clk_ctl`` against ``clk_main`` rather than a sweep that the
testbench controls (seed 1 gives at least 16 writes at each edge, and the
run fails below 3); after a packet of the wrong length the parser reads the
following words out of step, so most of the 271 errors are follow-on
errors; and the section assumes no crossing reset and a frame that arrives
before its packet (latency 20).

The testbench passes its 12 runs on both revisions. A copy with parts 0
and 1 swapped in the hit word fails 11 of the 16 bench items (``packet of
crossing 505 word 4 is b03a, expected b0a6``).

Three further tries at the worst mouth edges were judged at global routing
of the base and dropped:

==============================================  ==========================================
try                                             result at the mouths
==============================================  ==========================================
the router keeps 15% of each mouth's tracks     gcells that the reserve covers in part
(region adjustment, one gcell either side)      keep 2 tracks, 27 to 56 edges over
registers spread over the rows within 20 um     worst edges 95%, 91%, 77%, 95% (unchanged)
registers spread over the rows within 40 um     worst edges 88% to 105%, overflow 551
==============================================  ==========================================

Result
------

Global routing at six threads (``scripts/mouth_budget.py`` on the DEF of
the global route, with the router's guides and congestion report). The
edge is the gcell boundary at the macro edge, over the gcell rows wholly
inside the channel::

   base, r15 (one-part write words)
   lower hit channel      201 wires on 243 tracks, worst 22 on 22 (100%)
   upper hit channel      206 wires on 265 tracks, worst 22 on 22 (100%)
   lower stub channel     234 wires on 261 tracks, worst 20 on 20 (100%)
   upper stub channel     229 wires on 287 tracks, worst 22 on 22 (100%)
   base, r16
   lower hit channel      177 wires on 243 tracks, worst 21 on 22 (95%)
   upper hit channel      169 wires on 265 tracks, worst 22 on 22 (100%)
   lower stub channel     182 wires on 261 tracks, worst 20 on 22 (91%)
   upper stub channel     183 wires on 287 tracks, worst 21 on 22 (95%)
   two-class revision, r16
   lower hit channel      188 wires on 243 tracks, worst 22 on 22 (100%)
   upper hit channel      145 wires on 265 tracks, worst 20 on 22 (91%)
   lower stub channel     197 wires on 261 tracks, worst 19 on 20 (95%)
   upper stub channel     248 wires on 287 tracks, worst 25 on 22 (114%)

==============================================  ============  ============  ============
figure                                          base r15      base r16      two-class r16
==============================================  ============  ============  ============
nets across the four mouths (placed)            287 to 300    223 to 233    see below
global route overflow (tracks)                  3,722         334           818
mouth gcell edges in the congestion report      15            0             9
placed utilization of the free area             51.1%         50.3%         56.3%
setup WNS at global route (flow)                +0.596 ns     +0.317 ns     +0.199 ns
==============================================  ============  ============  ============

At four threads the base placed and globally routed exactly as at six
(the placed DEFs are identical, overflow 334 and the same mouth figures).

Both revisions were routed (no violation) and repaired in two ECO rounds,
whose second round on the two-class revision stopped at first on 23 nets
left without wires; a round now routes such nets too. The whole sign-off
then passed on both:

==========================================  =================  =================
figure                                      base               two-class
==========================================  =================  =================
verdict                                     SIGNOFF PASS, 29   SIGNOFF PASS, 30
setup WNS, func, slow corner (extracted)    +0.468 ns          +0.116 ns
hold WNS, fast corner                       +0.089 ns          +0.073 ns
power at the workload                       46.2 mW            53.6 mW
static IR drop, worst rail                  0.154%             0.233%
cells                                       30,327             35,518
==========================================  =================  =================

The base's own checks passed (clock report: 2.443 ns insertion delay and
0.365 ns skew over 5,904 sinks; scan shift through 8 chains; four-state
reset; reset domains; floorplan). The two-class revision's floorplan check
failed: after the repairs one tile of the north band held 50.7% of cells
against the 50% limit, and CI failed on the same check of its placement.
Run r17 takes that up.

Not met
-------

The 85% limit holds at no mouth edge next to the pin edges: the router
fills the gcell rows in front of the registers to their tracks before it
uses the channel's middle rows, which stay at 40% to 60%. The two-class
revision's lower hit mouth keeps 9 edges over capacity, where its readout
logic crowds the spine beside the mouth (53 nets of other logic against 21
in the base). Both stay open in signoff/pending (``mouth_margin``).
