Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Each fault
that could be shown with a failing case is listed below with the fix that the
specification now carries and the testbench run or flow run that covers it.
Runs are named as the testbench's plusargs (``+test=NAME``). DR-13 to
DR-16 come from a second reading of the specification at RTL freeze,
DR-17 to DR-20 from a reading of the two-class revision's specification
before its layout, DR-21 to DR-24 from a reading of the floorplan that
gives the channels room for both revisions (run r15), DR-25 and DR-26
from a reading of the write words in three parts (run r16), DR-27 to DR-31
from a reading of the front-end mask of release 1.1 before its ECO, and
DR-32 to DR-37 from a reading of the spare-cell plan of release 1.2 before
its insertion, and DR-38 to DR-40 from cases worked at the ports of release
1.2 after its layout, which release 1.3 mends.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Every slot full and every window over capacity leave 5 readout words
       per frame (25.05 Mwords/s). With one 16-bit word per slot a packet is
       33 words and 750 kHz needs 24.75 Mwords/s (98.8%), so random accepts
       lose packets.
     - serious
     - A packet is a header, a 32-bit slot map and packed 12-bit contents,
       27 words at most, so 750 kHz uses 81% of the worst-case share.
     - ``workload``: full occupancy, random accepts under the trigger rule at
       a 750 kHz average with bursts of eight, ``accept_khz`` at least 750 and
       ``lost_packets`` 0.
   * - DR-2
     - Crossing reset once per orbit (3564 crossings) with latency 500. A tag
       or address taken from the resettable crossing number gives false
       mismatches or reads a wrong crossing as valid.
     - serious
     - Address and tag come from the free-running write count, which crossing
       reset and resync never move. The crossing number only appears in
       headers.
     - ``orbit``: crossing reset every 3564 crossings, latency 500, every
       packet checked, ``TAG_ERRORS`` 0.
   * - DR-3
     - A tag equal to the low crossing bits cannot see an entry one lap stale,
       so after a reset alone the first 500 accepts read old entries as valid.
     - serious
     - The tag is the lap number (write count bits 16:9). Accepts for
       crossings written before the last reset get a no-data packet. The
       latency limits are 1 and 500 crossings.
     - ``main_reset``: a reset in mid-traffic followed by accepts in the
       first lap. ``latency_limits``: runs at 1 and 500 and one outside.
   * - DR-4
     - A resync nine cycles after an accept empties the derandomizer while
       the packet's last lines are still written, so packet data is later
       read as a header.
     - serious
     - Resync clears the readout engine's stages, the accept queue, the
       derandomizer and the prefetch buffer in the same cycle. An accept sent
       with the resync is kept.
     - ``resync``: a resync at each of the 14 cycles after an accept, the
       stream parsed and checked after each.
   * - DR-5
     - With 2 words free, three accepts at three-crossing spacing find no
       room, and the third overflow header has none either.
     - serious
     - A packet is stored only if eight words stay free. Overflow headers may
       use the reserve.
     - ``overflow``: the derandomizer filled at the trigger-rule limit, every
       accept answered, ``DERAND_OVERFLOWS`` consistent.
   * - DR-6
     - A ``clk_main`` reset after the ack of a control read has been sampled
       lets ``ctl_ack`` rise with cleared data while the main logic is still
       in reset.
     - serious
     - Each domain is reset by its own pin only, and the read data has no
       reset (DR-13). A read whose acknowledge has reached ``clk_ctl``
       completes with the data read before the reset, and any other
       transfer is carried out after the reset.
     - ``main_reset`` and ``ctl_reset``: each reset alone during a read and a
       write, and an access in the first cycle after each reset.
   * - DR-7
     - Accepts three cycles apart make the second packet complete 15 cycles
       after its accept and starve the arbiter inside a packet.
     - serious
     - Accepts closer than three crossings wait in the accept queue. The
       engine leaves a free cycle between two packets' line writes, and the
       arbiter only sends complete packets.
     - ``close_accepts``: accepts one and two crossings apart with stub-free
       windows, the stream parsed and checked.
   * - DR-8
     - A 150 um north band over one column cannot hold the front-end delay
       lines and the stub window, let alone the final drop's 8%.
     - serious
     - The derandomizer macros sit above the macro blocks and the north band
       runs the whole width at about 290 um, at no more than 50% local
       density.
     - North-band density map of the first placement, in ``runs/``.
   * - DR-9
     - A macro column that holds the derandomizer pair is 1328 um tall and
       does not fit the 51% outline.
     - serious
     - Both macro columns are about 1030 um tall with the south band. The
       outline can shrink to about 1880 by 1250 um by narrowing the spine and
       the north band.
     - The floorplan check in CI (``scripts/check_floorplan.py``).
   * - DR-10
     - A port delayed by three crossings must hold three crossings and two
       words of the next one, 11 words, not 9.
     - minor
     - Eleven delay words per port.
     - ``align``: port delays 0 and 3.
   * - DR-11
     - Four macro rows and two 40 um channels need 845 um, not 795 um.
     - minor
     - The hit block is 843 by 845 um.
     - The floorplan check in CI.
   * - DR-12
     - With the derandomizer's write registers at its pins the fifth line of
       a packet is written at cycle 14, with no margin.
     - minor
     - The slot-map count moves into the transport stage and one compaction
       stage remains, so a packet is complete 12 cycles after its accept.
     - The 14-cycle assertion in ``readout``, active in every run.
   * - DR-13
     - ``rst_ctl_n`` falls just before a ``clk_main`` edge while the main
       side writes ``LATENCY``. Its reset synchronizer clears the main half
       of the handshake at once, inside the setup window of the register,
       which then keeps some new bits and some old ones. ``rst_main_n``
       likewise clears ``ctl_ack`` between ``clk_ctl`` edges.
     - serious
     - Each domain is reset by its own pin only and sees the other's reset
       through the synchronized handshake levels. The access words and the
       read data have no reset.
     - ``main_reset`` and ``ctl_reset``: the other reset at many sub-cycle
       offsets during writes and reads, with ``ctl_ack`` and ``ctl_rdata``
       watched for changes between ``clk_ctl`` edges.
       ``scripts/reset_domains.py`` on the synthesized and final netlists.
   * - DR-14
     - A packet whose header sits in the last word of a line, followed at
       once by a full packet, lets the prefetch buffer run dry after the
       header if the engine leaves only one free cycle between the two
       packets' line writes.
     - serious
     - The engine starts at most one packet every nine cycles, so at least
       four free cycles follow each packet's last line write. The
       specification now states this and the reads it allows.
     - ``close_accepts``: each start word 0 to 7 with full packets one, two
       and three crossings apart and stub-free windows.
   * - DR-15
     - An accept in one crossing and a resync in the next. The accept's data
       is still in the latency-store read when the resync empties the
       engine, and it would arrive as the first packet after the resync.
     - serious
     - The resync also cancels the latency-store read and the derandomizer
       line reads in flight. The RTL already did so, and the specification
       now says it.
     - ``resync``: a resync one to five crossings after an accept, with the
       stream checked for any packet from before the resync.
   * - DR-16
     - A crossing reset between a crossing's write and its accept leaves the
       packet header with a number that matches no frame, since the accept's
       number or the number less the latency differs from the one the
       frame headers gave that crossing.
     - serious
     - The stub macros keep the crossing number of each crossing in their
       spare bits, and the packet header carries it. A no-data packet
       carries the number of the accept's crossing.
     - ``orbit``: crossing reset every 3564 crossings at latency 500, every
       packet's number compared with the frame numbering.
   * - DR-17
     - Fourteen low-class entries of chip 7 fill a window with two
       high-class stubs, and sixteen high-class stubs arrive at offset 7.
       The specification allowed 16 push-outs and 18 counts of one chip per
       cycle, which no window can reach.
     - minor
     - At most 14 entries of one chip are pushed out by one crossing, so a
       cycle adds at most 16 to ``TRUNC_COUNT[c]`` and 2 to
       ``HIGH_DROPS[c]``.
     - ``classes`` on the two-class revision.
   * - DR-18
     - The revision grows the cell area by 12%, not the expected 8%, which
       takes utilization of the 51% outline to about 57%.
     - serious
     - The specification gives the measured growth and its cause. The
       revision is placed and routed in the base outline before the outline
       is fixed, and its run record gives utilization and slack.
     - Placement and sign-off of the revision in the base floorplan.
   * - DR-19
     - The revision has 6,153 ``clk_main`` flip-flops, which do not fit
       seven chains of 840.
     - minor
     - Each ``clk_main`` chain holds one seventh of the flip-flops, rounded
       up.
     - ``make scan-shift`` on the revision's final netlist.
   * - DR-20
     - After reset ``CLASS_LOW`` and ``CLASS_HIGH`` read ``0xFFFF`` in the
       revision and 0 in the base, which the list of differences at reset
       thresholds left out.
     - minor
     - The list names both registers, and ``VERSION`` gives its reset per
       revision.
     - ``registers`` on the two-class revision.
   * - DR-21
     - With a 30 um south band under the hit block, 36 of the 69 south pins
       stood under the hit block and the band's rows were 79% full of the
       control port and registers (base) or readout logic (two-class
       revision). Their nets can only leave east inside the band: 138 nets
       against about 125 tracks in the base, and in the revision 464 nets
       against 183 tracks, so its global routing failed.
     - serious
     - The south pins lie under the spine only, the band under the hit
       block is held at 10% density while cells spread and carries the
       clock trunk alone, and it is 15.12 um tall.
     - Global routing of both revisions in run r15, ``make
       check-floorplan``.
   * - DR-22
     - The mouth budget counted Metal5 over the macros as free room. A
       channel wire reaches it only past the macros, through the 9.72 um
       gap between the hit columns or the die margin west of the hit block.
       Measured at the mouths, 221 and 223 wires cross the hit mouths
       (89% and 90% of the tracks of an 80.82 um channel) and 232 and 230
       the stub mouths (79%), so the hit channels were the ones short of
       room.
     - serious
     - The budget gives the measured wires, and the hit channels take the
       15 um from the south band, 88.38 um each.
     - ``scripts/mouth_budget.py`` at global routing of both revisions,
       run r15.
   * - DR-23
     - The channels hold every latency-store macro's hold delay, and the
       specification gave neither the delay nor the cell count. Before
       repair hold into the macros misses by 0.896 ns, so each data and
       address pin takes two delay cells, about 1,430 cells in the
       channels.
     - minor
     - The specification gives the delay, the cells and their place. Both
       ends of each delay chain lie inside the channel, so they add no
       mouth wires.
     - Hold slack of the sign-off runs of both revisions.
   * - DR-24
     - The specification and settings still gave the clock tree figures of
       run r12, 840 flip-flops per chain and a 95.76 um stub channel, and did
       not say which chains carry the channel loops.
     - minor
     - The figures come from the new runs, and the test section names the
       chains that carry the channel loops.
     - Run r15 and the sign-off runs.
   * - DR-25
     - With the write word in three parts, part 0 took ``FE_DELAY`` in
       phase 1 and part 1 and the record in phase 2. A delay change between
       them stored crossing 39 of port 0 as ``00712662`` against the
       record's ``00612662``, so the packet and the frame disagreed about
       its stubs, in about one of three writes made during traffic.
     - minor
     - A crossing takes ``FE_DELAY`` as it stands at the end of its phase 0
       for its record and all three parts, and the interface gives that
       rule.
     - A testbench check that writes ``FE_DELAY`` during traffic and
       compares each packet with the frame's entries of its crossing.
   * - DR-26
     - The floorplan table still gave the first try's rows (30.24 um band,
       80.82 um channels), the measured mouth table came from the netlists
       with one-part write words, and the settings quoted the old budget.
     - minor
     - The tables give the rows of the flow, and the mouths are measured
       again on the netlists with the write parts.
     - Run r16.
   * - DR-27
     - After a ``clk_main`` reset the phase counter runs free until the
       first strobe. With the port masks loaded at every phase-2 count, a
       strobe that restarts the counter in its phase 2 loads them at edge
       *s*\ :sub:`0` itself, and a mask write in the three cycles before it
       gives the first crossing the record ``{word0, FFFF, FFFF}``, whose
       stub 1 is a stub that the chip never sent.
     - serious
     - The port masks load only once the first strobe has been seen, so
       crossings 0 to *d* of a port with delay *d* are taken unmasked, and
       the interface states it.
     - ``+test=main_reset``: a mask written before a late first strobe
       leaves the first crossing unmasked and masks the second.
   * - DR-28
     - In the two-class revision a high-class stub of another chip can push
       an entry that a port delivered before its mask out of a full
       window, and ``TRUNC_COUNT`` of the masked chip then counts it, while
       the interface said that a masked chip's counters do not count.
     - serious
     - The interface says that the stubs of a masked crossing are never
       counted, and that an earlier entry of the chip can still be pushed
       out and counted.
     - The model test that a masked chip gives the frames and counters of a
       chip that sends all-ones words (two-class). The testbench does not
       build the push-out case itself (``runs/r19``).
   * - DR-29
     - The interface tied a packet's masking to the crossing's write time
       and the write-during-a-window row to the crossing's own slot, while
       the mask acts at the delivery slot, 3\ *d* cycles earlier. With
       delay 3 five or six crossings after a write were described wrongly.
     - minor
     - Both rows speak of the delivery slot and of a masked crossing as the
       edge rule defines it.
     - ``+test=align``: delays of 0 to 3 and 19 mask changes within and
       across windows, with the packets of the crossings around each.
   * - DR-30
     - The two-class section of the plan still gave ``VERSION`` as
       ``0x0200``.
     - minor
     - The plan gives both releases' values.
     - ``+test=registers``.
   * - DR-31
     - The front-end input path was said to have 5.0 ns after its budget,
       without the 0.25 ns setup uncertainty.
     - minor
     - The plan gives 8.316 - 3.3 - 0.25 = 4.77 ns.
     - Setup slack of the ECO sign-off runs.
   * - DR-32
     - The squares of the control clusters hold twice a cluster's area in
       free sites but no free run as long as a flip-flop (16.8 um). Cluster
       40's square has 579 um² free and no run longer than 11.5 um, and 13
       of the base's 51 squares and 21 of the two-class revision's 56 hold
       fewer than two such runs. The ECO's legalizer, replayed on the DEFs
       of run r22, then places their flip-flops up to 406 um (base) and
       731 um (two-class) from the sites, those of the control clusters in
       the south band under the hit block. ``spare_list.py`` on the layout
       so placed finds 194 base registers, 138 of them in ``u_ctl_regs``,
       without two spare flip-flops within 250 um, the worst at 351 um
       (``u_fc_decode.command[2]``).
     - serious
     - The flip-flops get their own reach, set from the placed spares:
       360 um in the base and 400 um in the two-class revision. The gates
       keep 250 um and 400 um (187.5 um and 337.1 um measured). Sites
       chosen for two flip-flop runs per square were tried and left 339
       base registers short, so the cover stays.
     - ``spare_list.py`` with a reach for each kind on the spare layouts
       (run r24), and the case of ``tests/test_spare_list.py`` that fails a
       register on the flip-flops' reach alone.
   * - DR-33
     - In the two-class revision 13 root leaves that drive registers alone
       have room for two more sinks, enough for 15 of the 56 clusters, so
       ``eco/spare/insert.tcl`` stops at cluster 15 with no leaf, after it
       has hung clusters 12 and 13 on leaves 1,721 um and 1,680 um away.
       Over every root leaf, as the plan words it, the farthest leaf is
       727 um away, not 255 um, because each cluster uses up the room that
       it takes. In the base the script's farthest leaf is 314 um away, not
       198 um. The reason given for the clock does not hold, because
       sign-off's ``constrained`` check skips a register clock pin that the
       timer holds constant, such as one on a tie cell.
     - serious
     - ``CLK`` of a spare flip-flop is tied low with its other inputs. Each
       flip-flop has a tie cell beside it for its five inputs and three tie
       cells take the 24 gate inputs, so a cluster has 19 cells and the
       budgets become 969 and 1,064 cells and 255 and 280 new nets. A
       change that uses a flip-flop connects ``CLK`` to a leaf of the clock
       that it needs with fewer than 8 sinks, and leaves with room lie
       within 35 um of the frame arbiter's spares in both revisions.
       ``scripts/reset_domains.py`` passes a flip-flop whose clock is tied,
       where it now stops with an error.
     - ``make spare-layout-twoclass``, sign-off's ``constrained`` check on
       both spare layouts and ``make reset-domains`` on their final
       netlists (run r24), and the two tied-clock cases of
       ``tests/test_reset_domains.py``.
   * - DR-34
     - The ``nets_rerouted`` bound leaves 54 nets in the base and 56 in the
       two-class revision for released wires that the spare routes move,
       once the 252 and up to 280 tie and leaf nets are counted. On the
       same revisions the mask ECO changed 454 and 450 nets and ended with
       560 and 1,209 rerouted (run r22). With the flip-flops placed as in
       DR-32, the tie net of the flip-flops runs more than 100 um, up to
       396 um in the base and 787 um in the two-class revision, in 12 and
       21 clusters.
     - serious
     - The bound takes the ratio of rerouted to changed nets that the mask
       ECO measured on each revision (1.23 and 2.69), about 315 and 750
       nets with the tie nets of DR-33, whose flip-flop tie cells stand
       beside the flip-flops.
     - Sign-off's ``goals`` check on both spare layouts (run r24).
   * - DR-35
     - A 20-gate fix in ``u_stub_window``, an XOR for each of four bits and
       16 gates into one of its registers, needs four XORs. A cluster holds
       one ``sg13g2_xor2_1`` and can make a second from its
       ``sg13g2_mux2_1`` and an inverter, while the rule promises one
       cluster. At 37 of the base's 878 stub window registers fewer than
       four XORs and 16 more gates lie within 250 um. At
       ``u_stub_window.list[3][17]`` only cluster 14 lies within reach, and
       the fourth ``sg13g2_xor2_1`` is 332 um away. The plan's counter fix
       takes an XOR for each bit in the same way.
     - minor
     - The plan states that the rule promises one cluster, and that a fix
       that needs more of a kind takes the next clusters' spares or builds
       an XOR from NAND gates, planned from the hand-off list.
     - None, because the rule counts spares of every kind together. The
       count of XORs within reach of each register is not measured.
   * - DR-36
     - Near the open end of the base's upper hit channel, at the 17
       registers within 30 um of it (``u_lat_store.g_hit[5].capture[28]``
       among them), the two nearest spare flip-flops (51 to 149 um) and the
       twelve nearest gates (78 to 160 um) all stand in the spine. A fix
       with them adds wires across a mouth whose front rows use 91% to 100%
       of their tracks, and the rule counts them, because the plan keeps
       cells but not wires out of the mouths. The two-class revision's
       lower hit channel has 16 such registers. In the base, cluster 37 in
       the upper stub channel takes ``clknet_leaf_215_clk_main_root``,
       whose driver and five sinks stand in that channel's mouth, so the
       spare stage itself adds a net across it.
     - minor
     - The plan has a fix next to a mouth take the spares inside its own
       channel, which lie within 236 um of those registers in the base and
       273 um in the two-class revision. With ``CLK`` tied (DR-33) the spare
       stage adds no clock net across a mouth.
     - None yet. ``spare_list.py`` still counts spine spares for a register
       in a channel, and no check holds a metal-only change off the
       mouths.
   * - DR-37
     - The cluster table gives the spares 64.32 um of width, while the 14
       cells add up to 65.76 um, the width that their 248.57 um² and the
       cluster's 73.44 um agree with. The final DEFs of run r22 hold 30,777
       and 36,290 placed cells with 0.634 mm² and 0.699 mm² of cell area
       (fill and macros aside), not 30,558 and 36,075 cells with 0.632 mm²
       and 0.697 mm².
     - minor
     - The tables give 65.76 um and the figures of the DEFs. The shares
       stay as given.
     - None, because these figures feed no budget or check.
   * - DR-38
     - All eight ports send ``16'hFFFF``, and ``FE_DELAY`` is written to
       ``0xFFFF`` by a request raised during a 24-cycle ``clk_main`` reset,
       so it is carried out right after the reset. Crossings 0 to 2 of every
       port are then built from the port register and delay words as the
       reset left them, ``16'h0000``, which is a full slot of strip 0. Window
       0's header is ``0x8400`` (16 entries, truncated), every chip's
       ``TRUNC_COUNT`` counts, and the stored crossings carry phantom
       clusters.
     - serious
     - The port register and the delay words reset to all ones, the empty
       slot. With the hold-off of DR-39 a delay written after a reset takes
       effect at crossing 10 at the earliest, when every delay word holds
       port data, and the plan states that crossings 0 to 9 are taken with
       delay 0.
     - ``align``: four resets with the ``FE_DELAY`` write during each, all
       ports at delay 3 and at delays 0 to 3, frames, packets of crossings
       0 to 2 and ``TRUNC_COUNT`` judged by the bench's model. It fails on
       release 1.2 and passes on release 1.3. The hold-off alone makes it
       pass, because the delay words' reset value can no longer reach a
       record, so no test at the ports sees that value.
   * - DR-39
     - A read of ``LATENCY`` (33) is carried out at ``clk_main`` edge *M*,
       and ``rst_main_n`` falls 20.8 ns later for 13.5 ns, with ``clk_ctl``
       at four ``clk_main`` periods. The acknowledge from before the reset
       reaches ``ctl_ack`` at the ``clk_ctl`` edge 1 ps after *M* + 9, where
       the ``clk_main`` side has just carried the still-high request out
       again and loaded the read data with ``0x01F4``. ``ctl_rdata`` takes a
       word that changed 1 ps before, so it can hold any mix of the two.
     - serious
     - After its reset the ``clk_main`` side takes no request before its
       32nd cycle, which covers the two ``clk_ctl`` cycles in which an
       acknowledge from before the reset can still be taken, for ``clk_ctl``
       periods up to 100 ns. A transfer acknowledged that way is not carried
       out again. The interface states which value each read returns and
       what a write acknowledged during a reset leaves.
     - ``main_reset``: resets of 5 to 40 ns swept in 0.5 ns steps across a
       read, with ``clk_ctl`` at 25 ns and at 33.264 ns. An acknowledge
       within two ``clk_ctl`` edges of the fall must return the value from
       before the reset, a later one the reset value. The bench may not
       watch the read data inside the design, so their stability for
       8.316 ns before the loading edge was checked once by a probe outside
       the bench: 33 of 1,574 loads changed late on release 1.2, none on
       release 1.3 (run r25).
   * - DR-40
     - Shift mode held ``scan_en`` at 1 by case analysis and functional mode
       at 0, and no input delay named it, so its 10 ns budget and the path
       through its buffer tree to the scan enables and clock-gate test
       enables were timed in neither mode, and the timing models held it
       low.
     - minor
     - Shift mode times ``scan_en`` with the scan ports' budget on both
       clocks, and shift-mode timing models carry its arcs.
     - Sign-off's slack check in shift mode, and ``make views-check``
       (run r25).

