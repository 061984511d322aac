Concentrator core specification
===============================

The concentrator core (``conc_core``) is the digital core of a strip-module
front-end chip. Every 25 ns it takes one bunch crossing from each of eight
front-end chips, keeps every crossing for the trigger latency, builds one
24-word uplink frame per window of eight crossings from the stubs, and fills
the rest of each frame with sparsified readout packets of accepted crossings.
It sits between the chip's link receivers and its uplink serializer and is
laid out as one flat block in IHP SG13G2 with 14 SRAM macros.

Ports, the register map and the outcome of simultaneous events are given in
:doc:`interface`. This document gives the function, the pipeline, the
floorplan and the clocking.

Clocks and crossings
--------------------

Every unit except the control port runs on ``clk_main`` (8.316 ns, three
times the 40.08 MHz crossing clock). The control port runs on ``clk_ctl``
(25.0 ns), which is asynchronous to ``clk_main``.

A crossing occupies three ``clk_main`` cycles, called phases 0, 1 and 2.
``fc_strobe`` is high in phase 0. The phase counter restarts at 0 whenever
``fc_strobe`` is high and otherwise counts 0, 1, 2, 0, so a missing strobe
does not stop the design. After a ``clk_main`` reset nothing is processed
until the first strobe, and the crossing that it opens is the first crossing
after reset. The reset synchronizer releases the logic at the second rising
edge after ``rst_main_n`` rises, so a strobe sampled at the first or second
edge is ignored, and one sampled at the third edge or later opens crossing 0.

In this document cycle *n* is the clock period that ends at rising edge *n*.
An input that is at a port in cycle *n* is sampled by edge *n*, and an output
that is at a port in cycle *n* was launched by edge *n* - 1. The crossing
slot of a crossing is the cycle of its strobe, written *s*.

Front-end input
---------------

Each front-end port delivers one crossing as three 16-bit words, word 0 in
phase 0, word 1 in phase 1 and word 2 in phase 2. The three words form a
48-bit record ``{word0, word1, word2}`` of four 12-bit slots, most
significant first:

======  ===========  ===================================
bits    slot         contents
======  ===========  ===================================
47:36   stub 0       strip [47:40], bend [39:36]
35:24   stub 1       strip [35:28], bend [27:24]
23:12   cluster 0    first strip [23:16], width [15:12]
11:0    cluster 1    first strip [11:4], width [3:0]
======  ===========  ===================================

A slot whose strip is ``8'hFF`` is empty. The bend is a 4-bit two's
complement number and the width is unsigned.

The chip aligns the phase of the eight ports but not the crossing. Port *p*
may deliver a crossing up to three crossings earlier than the latest port,
so ``fe_input`` delays port *p* by ``FE_DELAY[p]`` crossings (0 to 3). A
crossing is named after the slot in which the latest port, with delay 0,
delivers it, and the fast command that arrives in the same slot belongs to
it. Each port holds its port register and eleven delay words, which is
enough for a delay of three crossings (three crossings plus two words of the
next one). A ``clk_main`` reset sets the port register and the delay words to
all ones, the empty slot, and they shift from the end of the reset on.
``FE_DELAY`` is 0 after a reset, and because the ``clk_main`` side carries
out no control transfer before the 32nd edge after its release
(:doc:`interface`), a new delay takes effect at crossing 10 at the earliest.
Crossings 0 to 9 are therefore taken with delay 0, and by crossing 10 every
delay word holds a word that the port delivered after the reset. A crossing
whose delay reached back into the reset would find empty slots there.

The aligned record of crossing *X* is registered at edge *s*\ :sub:`X` + 3
and is handed to the latency store and the stub window together with the
crossing's window offset, its crossing number and its write count.

Fast commands
-------------

``fc_cmd`` is read in phase 0 only. Bit 0 is accept, bit 1 crossing reset,
bit 2 resync and bit 3 even parity over bits 0 to 2 (bit 3 equals the XOR of
bits 0 to 2). A command with bad parity is not executed and is counted in
``FC_PARITY_ERRORS``. Several command bits may be set at once, and each is
executed.

Three counters follow the crossings:

* The write count (17 bits) gives the latency-store address (bits 8:0) and
  the lap number stored as tag (bits 16:9). It is 0 for the first crossing
  after a ``clk_main`` reset and counts every crossing. Crossing reset and
  resync never move it.
* The crossing number (12 bits) is carried in frame and packet headers.
  Crossing reset sets the number of the crossing that carries the command
  to 0, and the following crossings count up from there. It wraps at 4096.
* The window offset (3 bits) is 0 for the first crossing after reset and
  for a crossing that carries a resync, and counts 0 to 7 otherwise.

Latency store
-------------

Every crossing is written into the eight hit macros (one per chip, 512 x 32)
and the four stub macros (512 x 64, chips 2\ *k* and 2\ *k* + 1 in macro
*k*) at the address given by its write count:

==========  ===============================================================
macro       word
==========  ===============================================================
hit *c*     ``{tag[7:0], cluster0[11:0], cluster1[11:0]}`` of chip *c*
stub *k*    ``{5'h00, number[3k+2:3k], tag[7:0], stubs of chip 2k,
            stubs of chip 2k+1}``, each chip as ``{stub0[11:0], stub1[11:0]}``
==========  ===============================================================

``number`` is the crossing number that the crossing carries when it is
written, so the four stub macros hold all 12 bits of it.

Crossing *X* is written at edge *s*\ :sub:`X` + 5. Every macro is written
at edges of one residue modulo 3, and reads use the other edges.

A macro's write word reaches the registers at its pins in three parts of
eight bits a chip, so a channel's mouth carries a third of the write
words. Word *k* of the aligned crossing is in the delay words from cycle
*s*\ :sub:`X` + *k* + 1, and the record holds all three words in cycle
*s*\ :sub:`X` + 4:

====  ============================  ===================  ===================  ====================
part  loaded at edge                hit macro bits        stub macro bits       source
====  ============================  ===================  ===================  ====================
0     *s*\ :sub:`X` + 2 (phase 1)   word 1 [7:0]         word 0 [15:8]        delay words
1     *s*\ :sub:`X` + 3 (phase 2)   word 2 [15:8]        word 0 [7:0]         delay words
2     *s*\ :sub:`X` + 4 (phase 0)   word 2 [7:0], tag    word 1 [15:8], tag,  record
                                                          number
====  ============================  ===================  ===================  ====================

Crossing *X* takes ``FE_DELAY`` as it stands at edge *s*\ :sub:`X` + 1
for its record and for all three parts, so the stored crossing is always
the one that the stub window gets.

From release 1.1 a port can be masked (``FE_MASK``, :doc:`interface`). The
mask acts where a word enters the port register, so a masked port looks
exactly like a chip that sends three all-ones words, and the delay, the
record, the write parts, the classes and the counters need no change. Each
port takes its bit of ``FE_MASK`` into a port mask register at the last edge
of every crossing slot (edge *s* + 2), and the three words of the next slot
pass an OR gate with it, so a crossing is masked whole or not at all. The
``FE_MASK`` register sits with the control registers in the south band and
the port mask registers beside the port registers under the north pins. The
path between them has a whole cycle (8.316 ns) for about 1.3 mm along the
spine and the north band. The OR gate adds about 0.2 ns to the port's input
path, which has 8.316 - 3.3 - 0.25 = 4.77 ns after the budget and the setup
uncertainty, less the register's setup time and the derate. The port masks
wait for the first strobe after a ``clk_main`` reset, because until then the
phase counter runs free and a load could fall inside a slot.

An accept in crossing *A* requests crossing *A* - *L*, where *L* is the
``LATENCY`` register. Its write count is the write count of *A* minus *L*,
modulo 2\ :sup:`17`. The read returns the tags of all twelve macros, and a
tag that differs from the expected lap number makes the packet a no-data
packet and counts once in ``TAG_ERRORS``.

An accept for a crossing written before the last ``clk_main`` reset is
recognized while the write count has not yet passed 511 since the reset and
the write count of *A* is below *L*. The readout engine gives it a no-data
packet without a tag check and counts it in ``NODATA_ACCEPTS``.

Latency limits
~~~~~~~~~~~~~~

An accept that does not wait reads at edge *s*\ :sub:`A` + 3 and crossing
*A* - *L* is written at edge *s*\ :sub:`A` - 3\ *L* + 5. The read must come
after that write, so *L* must be at least 1. The entry is overwritten by
crossing *A* - *L* + 512 at edge *s*\ :sub:`A` + 3(512 - *L*) + 5. An accept
that waits *q* crossings in the accept queue reads 3\ *q* cycles later, and
the read must still come first, so *L* + *q* must be at most 512.

Between resyncs the engine starts at most one accept every three crossings,
and an accept is queued only behind at most three others. In the worst case
the engine has just started an accept in the crossing in which the new one
arrives, so the new accept starts four engine slots, or twelve crossings,
later. With *q* at
most 12, *L* lies between 1 and 500, and the reset value of 500 is the upper
limit. Values outside this range are not supported. Such an accept may read
an entry of another crossing, which the tag check catches only when its lap
differs.

Stub window
-----------

The stub window gathers the stubs of eight consecutive crossings (window
offsets 0 to 7) into a list of at most ``WINDOW_STUBS`` entries (16). Each
entry has 18 bits:

=====  ===============
bits   field
=====  ===============
17:15  window offset
14:12  chip
11:4   strip
3:0    bend
=====  ===============

Entries are in window order: by window offset, then chip 0 to 7, then stub 0
and stub 1. Empty slots give no entry. A stub that would be entry number
``WINDOW_STUBS`` or later is dropped, counted in ``TRUNC_COUNT[chip]``, and
sets the window's truncation flag. Two stubs of one chip dropped in one
crossing count 2.

The window closes after offset 7 and is handed to the frame arbiter in a
second buffer, which it keeps for the whole frame while the next window
fills.

Uplink frame
------------

The uplink carries one 16-bit word per cycle, so exactly one frame of 24
words is sent per window. ``up_frame`` is high with the frame header and low
otherwise. A frame has:

* position 0: the frame header;
* positions 1 to *S*: the *S* = ceil(18 *n* / 16) stub words of the
  window's *n* entries (at most 18 words, so readout keeps at least 5);
* positions *S* + 1 to 23: readout words.

The frame header is:

=====  ===============================================================
bits   field
=====  ===============================================================
15:11  *n*, the number of entries (0 to 16)
10     truncation flag
9      order flag, 0 in the base revision and 1 in the two-class revision
8:0    bits 8:0 of the crossing number of the window's offset-0 crossing
=====  ===============================================================

The entries are joined into one bit stream, entry 0 first and each entry
most significant bit first. Stub word *k* holds stream bits 16\ *k* to
16\ *k* + 15, the first of them in bit 15. The last word is padded with
zeros.

A readout word is the next word of the readout stream, or the idle word
``16'h0000`` when no complete packet word is waiting. Idle words are never
sent inside a packet.

The last input word of a window is word 2 of its offset-7 crossing at the
delay-0 ports, in cycle *s* + 2. Its header is at ``up_data`` in cycle
*s* + 8, six cycles later (limit 9):

=======================  ===================================
edge                     step
=======================  ===================================
*s* + 2                  port register holds word 2
*s* + 3                  aligned record
*s* + 4                  compaction, stage 1 (dense list)
*s* + 5                  compaction, stage 2 (window list)
*s* + 6                  window closed, frame position 0
*s* + 7                  ``up_data`` register holds the header
=======================  ===================================

Readout packets
---------------

Each accept gives exactly one packet in the readout stream, unless it is
dropped at a full accept queue, or discarded by a resync or a ``clk_main``
reset before its packet is sent whole. A packet starts with its header:

=====  ===============================================================
bits   field
=====  ===============================================================
15     1 (so no header equals the idle word)
14     overflow: the packet did not fit and is the header alone
13     no data: a stale or pre-reset crossing, and the header alone
12     0
11:0   crossing number of the requested crossing, as stored with it
=====  ===============================================================

The crossing number in a packet header is the one that its crossing carried
when it was written, which is also the number that the frame headers count
for that crossing. A crossing reset between the write and the accept does
not change it. A no-data packet reads nothing of its crossing, so it carries
the crossing number of the crossing in which the accept arrived.

A normal packet continues with the 32-bit slot map in two words (slots 31
to 16, then 15 to 0) and the 12-bit contents of its non-empty slots in slot
order, joined and packed most significant bit first like stub words, with
the last word padded with zeros. Slot 4\ *c* and 4\ *c* + 1 are stubs 0 and
1 of chip *c*, and slots 4\ *c* + 2 and 4\ *c* + 3 its clusters 0 and 1. A
packet of *k* non-empty slots has 3 + ceil(12 *k* / 16) words, 27 at most.

Accepts follow the trigger rule: at least three crossings apart, in bursts
of up to eight at that spacing, and at most 750 kHz on average over any 4328
crossings. The readout share of the uplink is at least 5 words per frame,
25.05 million words per second. Full packets of 27 words then carry 928 kHz
of accepts, so the 750 kHz average uses 81% of the worst-case share.

Accept queue and readout engine
-------------------------------

An accept enters the readout engine at once if the engine started its last
packet three or more crossings before and no accept is waiting. Otherwise it
waits in the accept queue of four entries, which releases one accept every
three crossings. The release of a crossing is decided before its own accept
is queued, so an accept that arrives in the crossing in which the queue
releases one of four finds three waiting and is kept. An accept that finds
four waiting is dropped and counted in ``ACCEPT_DROPS``. A queued accept that
waited *q* crossings has its packet complete 3\ *q* cycles later than an
accept that did not wait. Every executed accept counts in ``ACCEPTS``,
dropped ones included, and a no-data accept takes its turn in the queue and
the engine like any other. A resync ends the spacing, so the first accept
from the resync's own crossing on enters the engine at once.

For an accept in crossing *A* that does not wait, the stages are:

============================  ===========================================
edge                          step
============================  ===========================================
*s*                           fast-command register
*s* + 1                       decode, read count, queue or engine entry
*s* + 2                       read address at the macro pins
*s* + 3                       macro read
*s* + 4                       read data captured at the macro pins
*s* + 5                       transport, slot map, count and length
*s* + 6                       compaction into the packet stream
*s* + 7 to *s* + 11           line registers at the derandomizer pins
*s* + 8 to *s* + 12           line writes (at most five), commit
============================  ===========================================

The packet is complete in the derandomizer at edge *s* + 12, twelve cycles
after the accept was at ``fc_cmd`` (limit 14). An assertion in the readout
engine fails if an accept that did not wait is not committed within 14
cycles of its arrival.

Derandomizer
------------

The derandomizer is a circular queue of 2048 words in 256 lines of 128 bits
(eight words), held in two 256 x 64 macros that are written and read
together. Word *w* of a line is bits 127 - 16\ *w* to 112 - 16\ *w*. Packets
follow each other without gaps, so a packet may start anywhere in a line and
takes at most five line writes. Each line write sets the bit mask of the
words that it carries, so a line shared by two packets keeps the first
packet's words. The commit pointer moves past a packet only after its last
line is written, and the frame arbiter reads no word beyond it.

A packet of *m* words is stored only if *m* + 8 words are free. The free
words are 2048 less ``DERAND_FILL`` as loaded at edge *s* + 5 of the
crossing in which the readout engine starts the packet, so words in the
prefetch buffer count as free. Otherwise its header alone is stored with the
overflow flag, into the eight-word reserve if need be, and counted in
``DERAND_OVERFLOWS``. A no-data packet is a header of one word and passes
the same check, so it can carry both flags. A packet of *n* lines is
committed at edge *s* + 7 + *n*. Within the trigger rule a header arrives at
most every nine cycles while at least five words leave every 24, so the
reserve cannot run out.

The 2048 words set the interval of the trigger rule's average. At the
three-crossing spacing an accept brings at most 27 words while at least
5 x 9 / 24 = 1.875 words leave, so the 2040 words above the reserve take 81
accepts in a row (27 x 81 - 1.875 x 80 = 2037 words), and at 750 kHz, one
accept every 53.44 crossings, 81 accepts span 4328 crossings, rounded down.

Line writes have priority over the frame arbiter's line reads. Between
resyncs the readout engine starts at most one packet every nine cycles and
writes at most five lines for it, and a resync stops the line writes of the
packet before it, so at least four free cycles follow the last line write of
a packet before the first line write of the next.

Frame arbiter
-------------

The arbiter decides each uplink word in one cycle from registered inputs:
the closed window's entry count, the frame position and whether its
prefetch buffer holds a committed readout word. The prefetch buffer holds two
lines (16 words). It requests a line read whenever committed words are
waiting and eight words of space are free, counting the word that leaves in
the same cycle as free. The line's data can be sent four cycles after the
read is granted, so with five line writes in a row blocking reads this rule
keeps the buffer from running dry inside a packet, with no cycle to spare. A
line that is only partly committed gives its committed words, and the line
is read again later for the rest.

A packet can start in the last word of a line. Its first line read then
brings only the header, and the rest of its first eight words comes with the
second read. Both reads fall into the four free cycles after the packet's
commit. The third read may wait out the next packet's five line writes, and
it still lands before the eight words of the second line have been sent, so
no idle word falls inside the packet.

Resync and resets
-----------------

A resync in crossing *R* makes *R* the offset-0 crossing of a new window.
In the same cycle it empties the window being filled, the closed window, the
accept queue, the readout engine's stages, the derandomizer and the prefetch
buffer. From cycle *s*\ :sub:`R` + 3 the uplink sends idle words with
``up_frame`` low until the header of the window that starts at *R*, so the
frame and the packet in progress are cut, and a receiver can see a header
followed by fewer stub words than it announces. Every window whose offset-0
crossing came before *R* is discarded, including one that was complete but
not yet closed. An accept that arrives with the resync is kept and is the
first packet after it. The resync also cancels a latency-store read and the
derandomizer line reads that are in flight, so no data read for an earlier
accept reaches the emptied readout engine or prefetch buffer.

``rst_main_n`` and ``rst_ctl_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. ``scan_mode`` bypasses
both synchronizers.

A ``clk_main`` reset returns every ``clk_main`` register to its reset value,
the configuration registers and counters included. The macros keep their
contents. While it lasts, the front-end and fast-command inputs are ignored,
the uplink sends ``16'h0000`` with ``up_frame`` low, and the control port
completes no transfer. After it ends, the first strobe opens crossing 0 of
window 0 with write count 0 and crossing number 0, and the first frame
header is at ``up_data`` in cycle *s* + 8 of that window's offset-7
crossing.

A strobe that comes early and cuts a crossing short is not supported. The
cut crossing is counted and its command executed, but its record is lost,
and the window that contains it may be merged with the next one or lost.
The design is back in step at the next window. A macro read that meets a
write, which only irregular strobes can cause, loses the read, and the packet
becomes a tag-error header.

A ``clk_ctl`` reset clears the control port only. Each reset acts on its own
domain alone and never clears a register of the other domain, because a
clear that arrives between two edges of a running clock can leave a register
with some bits updated and others not. The other domain sees the reset only
through the handshake levels, which it takes through its own synchronizers.
The access words (write flag, address and write data) and the read data
have no reset, so they stay fixed while the other domain may still take
them. A ``clk_ctl`` reset lowers the request level, and the ``clk_main``
side then finishes its half of the handshake. A ``clk_main`` reset lowers
the acknowledge level. A transfer whose acknowledge the control port takes
in the first two ``clk_ctl`` cycles after ``rst_main_n`` falls is complete,
and any other waits until the ``clk_main`` side carries it out after the
reset. That side takes no request before the 32nd edge after its release,
so the read data of a completed transfer stay fixed while the port may
still take them, and no transfer is carried out twice.

Two-class revision
------------------

The second revision (``conc_core_twoclass``) adds two-class truncation to
the stub window. It is built from the same RTL with the define
``TWO_CLASS``, which ``design_twoclass.json`` sets, and has the same ports,
outline, macro placement, pins and grid. ``rtl/conc_pkg.sv`` turns the define
into the parameter ``TWO_CLASS``, and every difference between the revisions
follows from that parameter. Everything that this section does not mention
behaves as in the base revision.

Classes
~~~~~~~

Each chip *c* has a 4-bit class threshold *T*\ :sub:`c` in ``CLASS_LOW``
(chips 0 to 3) and ``CLASS_HIGH`` (chips 4 to 7), chip 4\ *k* + *i* in bits
4\ *i* + 3 to 4\ *i* of its register. A stub of chip *c* is high class if
the magnitude of its bend is at most *T*\ :sub:`c`, and low class otherwise.
The bend is two's complement, so its magnitude runs from 0 to 8, and a bend
of -8 has magnitude 8. A threshold of 8 or more makes every stub of its chip
high class, and a threshold of 0 keeps only bend 0 in the high class.

Both registers reset to ``0xFFFF``. Every stub is then high class, and the
window entries, their order, the truncation flag and ``TRUNC_COUNT`` are
those of the base revision. Until software writes a threshold, the uplink
differs from the base revision only in header bit 9. Of the registers,
``VERSION`` reads ``0x0200`` (``0x0201`` from release 1.1), ``CLASS_LOW`` and ``CLASS_HIGH`` read
``0xFFFF``, and ``HIGH_DROPS[c]`` counts the same stubs as
``TRUNC_COUNT[c]``.

A stub is classed when its record is aligned, at edge *s* + 3, with the
thresholds held before that edge, so every stub of a crossing uses the same
thresholds. A threshold written at edge *w* of ``clk_main`` applies to every
crossing with *s* + 3 > *w*, so a window can hold stubs classed before and
after a write, and each keeps its class. The write edge comes at least two
``clk_main`` cycles after the ``clk_ctl`` edge that follows the one that
samples ``ctl_req``, and before ``ctl_ack`` rises. A crossing whose strobe
comes before the edge that samples ``ctl_req`` is therefore classed with the
old thresholds, and one whose strobe comes after ``ctl_ack`` rises with the
new ones.

Order and truncation
~~~~~~~~~~~~~~~~~~~~

A window sends all its high-class entries before any low-class entry. Each
class is in the base revision's window order: by window offset, then chip 0
to 7, then stub 0 and stub 1. The entry format, the packing into stub words
and the frame are those of the base revision.

A window holds at most ``WINDOW_STUBS`` (16) entries, and low-class stubs
are dropped first. Within a crossing the high-class stubs are taken before
the low-class ones, each class in window order:

* A high-class stub is dropped if the window already holds 16 high-class
  entries.
* A high-class stub that is kept while the window holds 16 entries pushes
  out the last low-class entry, which is dropped.
* A low-class stub is dropped if the window already holds 16 entries.

At the close a window with *H* high-class and *L* low-class stubs therefore
holds the first min(*H*, 16) high-class stubs and the first
16 - min(*H*, 16) low-class stubs (all of them if fewer), and *n* =
min(*H* + *L*, 16). The truncation flag is set if any stub of the window was
dropped, of either class.

Counters
~~~~~~~~

``TRUNC_COUNT[c]`` counts every dropped stub of chip *c*, of both classes,
and ``HIGH_DROPS[c]`` counts the dropped high-class stubs of chip *c*. A
dropped high-class stub counts in both. A stub is counted in the crossing in
which it is dropped, so a low-class stub pushed out by a later crossing
counts with that crossing, in the counter of its own chip. The counters
show the drops of a crossing with strobe *s* at these edges:

====================================================  ==========  =============================
drop                                                  edge        counters
====================================================  ==========  =============================
high-class stub of this crossing, 16 high-class held  *s* + 5     ``HIGH_DROPS``, ``TRUNC_COUNT``
low-class entry pushed out by this crossing           *s* + 5     ``TRUNC_COUNT``
low-class stub of this crossing, window full          *s* + 6     ``TRUNC_COUNT``
====================================================  ==========  =============================

The base revision counts its drops at edge *s* + 5. All drops of a window
are counted by edge *s* + 6 of its offset-7 crossing, before its header
reaches ``up_data`` in cycle *s* + 8. A crossing can push out only entries
of the seven crossings before it, at most 14 of one chip, so in one cycle
``TRUNC_COUNT[c]`` adds at most 16 and ``HIGH_DROPS[c]`` at most 2, and a
counter takes the whole number in that cycle. A resync in crossing *R*
discards the window as in the base revision. The stubs of crossing *R* - 1
never enter the window that starts at *R*, and their drops are counted at
the edges above even where these come after the resync.

Stub window pipeline
~~~~~~~~~~~~~~~~~~~~

The window list is kept in sending order, high-class entries first. The
record stays in its register for the three cycles of a crossing, so the
compaction network runs twice on it, and the placement shifter is used in
every cycle:

===========  ================================================================
edge         step
===========  ================================================================
*s* + 3      aligned record with a high-class and a low-class flag per stub
*s* + 4      high-class compaction (dense list), low-class entries of the
             window list moved up behind the room for the high-class stubs,
             pushed-out entries found
*s* + 5      low-class compaction, high-class stubs placed into the room
*s* + 6      low-class stubs appended, window closed (offset 7)
*s* + 7      ``up_data`` register holds the header
===========  ================================================================

The header of a window is at ``up_data`` in cycle *s* + 8 of its offset-7
crossing, as in the base revision, so the header latency stays 6 cycles
(limit 9). The class flags are registered with the record in ``fe_input``,
because the compaction that follows in the next cycle is the longest path of
the base revision and has no room for the bend comparison.

Size
~~~~

Synthesis of both revisions at the slow corner gives:

==========================  ===============  ===============  ==========
figure                      base             two-class        difference
==========================  ===============  ===============  ==========
standard cells              21,293           25,975           +22.0%
flip-flops                  5,962            6,201            +239
cell area                   431,636 um²      483,615 um²      +12.0%
synthesis slack estimate    +0.02 ns         +0.16 ns
==========================  ===============  ===============  ==========

By units synthesized alone, the stub window grows by 28,100 um² and the
front-end input by 6,700 um², together 8.0% of the base cell area, all in
the north band. The control registers and counters add 14,800 um², which
are placed in the south end of the spine, and 2,400 um² more comes from
synthesizing the units together, so the cell area grows by 12%, more than
the 8% that the drop was expected to add. The
per-chip drop counters with their wide increments are most of the
difference. ``WINDOW_STUBS`` stays 16 in both revisions. It was set by the
base revision's cell count, and the revision's larger count does not move
it.

Scaled from the placed cell area of run r06 (0.5685 mm²), the revision needs
about 0.637 mm², which is 51% of the free area of the first outline and 57%
of the fixed outline. These are estimates from synthesis. The placement of
the revision in the fixed outline is run r13.

Size
----

The first synthesis gives 21,379 standard cells with 5,928 flip-flops and
430,721 um² of cells. Placement with scan flip-flops and setup repair gives
27,566 cells and 0.566 mm² (run r03). ``WINDOW_STUBS`` is 16, the top of its
range of 12 to 16, because the placed count stays below the planned 31,000.

Floorplan
---------

The 14 macros take 1.4245 mm². At 51% utilization of the area that the
macros leave free, 0.57 to 0.62 mm² of cells need a core of 2.54 to
2.64 mm², so the first outline is a core of 2000 by 1340 um (ratio 1.49),
with the die 10.08 um wider and 11.34 um taller on each side so the core
origin lies on the site and row grids.

The outline is fixed from the placed cell area of run r06, 0.5685 mm². At
51% of the free area the core is 0.5685 / 0.51 + 1.4245 = 2.539 mm². At
1.5:1 that is 1952 by 1300 um, whose stub channels and their mouths are
short of horizontal tracks at global routing (runs r07 and r10). The same
area as 1984 by 1280 um (1.55:1) routes without shortage, because the wider
spine gives the channel mouths room, so that is the outline: core 1984 by
1280 um, die 2004.16 by 1302.68 um (2,610,779 um²). At placement the base
revision fills 51.1% of its free area and the two-class revision 56.4%
(run r25).

Only Metal5, which runs east to west, crosses the macros, so every
north-south wire must use the macro-free areas. The floorplan follows the
data flow:

=============  ==========================================================
region         contents
=============  ==========================================================
south band     15.12 um under the hit block: clock entry and trunk; the
               fast-command, control port and register logic sits in the
               south end of the spine
hit block      west edge, on the south band: the eight 512x32 macros in two
               columns of four, rows 0 and 1 (and 2 and 3) paired with
               their pin edges on a shared channel that opens east; row *r*
               holds chips 2\ *r* (west) and 2\ *r* + 1 (east)
stub block     east edge, on the core's south edge: the four 512x64 macros,
               stub macro *r* in row *r* with chips 2\ *r* and 2\ *r* + 1,
               channels open west
derandomizer   one 256x64 macro above each block with its pins facing north,
               the west one against the core edge
spine          355.68 um between the blocks: readout engine, latency-store
               control, write-data fan-out and the clock trunk
north band     the whole width above the derandomizer macros: front-end
               input in chip order, stub window, frame arbiter next to the
               uplink pins in the northeast
channels       between paired macro rows: the macros' address, write-data
               and read-capture registers and their hold delay
=============  ==========================================================

A macro row is 191.34 um. Lower rows of a pair are mirrored (MX) so their
pins face up, and upper rows are unmirrored (R0). Macros keep these two
orientations only. Where two macros stand back to back (rows 1 and 2, row 3
and the derandomizer) they are 1.86 um apart, because the kit's DRC deck
sees the macros' array n-wells without their taps and needs 1.8 um between
them (run r10). Both blocks end at the same height, 959.10 um above the core
origin, so the derandomizer macros stand at 960.96 um and the north band is
198.9 um tall. Within that height the two blocks share out their channels
by the wires that cross them:

=====  ==============================  =============  ===============
block  rows (um above the core)        south band     channels
=====  ==============================  =============  ===============
hit    15.12, 294.84, 488.04, 767.76   15.12 um       88.38 um
stub   0, 287.28, 480.48, 767.76       none           95.94 um
=====  ==============================  =============  ===============

The stub block stands on the core's south edge because its channels carry
the wider words. The fast-command, control, reset and scan pins then lie
west of it, under the spine and the hit block. The pins were fixed with the
outline. Release 1.0 placed the north and east pins by these rules and let
the pin placer spread the south pins over their stretch. Every layout since
takes each pin's layer, centre and size from a table of release 1.0's
placement (``flow/pins_release_1_0.csv``), so no netlist can move a pin.

Wire budget at the channel mouths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every wire of a channel leaves it through its mouth on the two horizontal
layers, Metal3 and Metal5, because the macros block Metal1 to Metal4 and
Metal5 runs east to west. At the router's layer reduction of 0.3 and the
0.42 um track pitch, a 7.2 um gcell edge carries 22 wires, or 3.06 wires per
um of mouth. The wires that must cross a mouth follow from the latency
store's words:

===================================  ==============  ==============
wires per channel                    hit channel     stub channel
===================================  ==============  ==============
write parts                          4 x 8           4 x 8
lap tag and crossing number          8               8 + 2 x 3
read data to the readout             4 x 24          2 x 51
tag check results                    4               2
address sources (write and read)     19              19
part loads, enables, expected lap,   about 20        about 20
scan and clock
total                                about 179       about 189
===================================  ==============  ==============

Written in one part, the write words would add 64 wires to each channel
(4 x 24 or 2 x 48 in place of 4 x 8), so the parts take a quarter of the
wires out of every mouth.

Each macro's address, write and capture registers and its expected lap
stand in the rows in front of its pins, so every one of these wires crosses
the mouth once. A wire can also leave a hit channel past the macros, through
the 9.72 um gap between the hit columns or the die margin west of the hit
block, and reach Metal5 over the macro rows, but these paths are narrow, so
the mouths take the wires on their own height. With 85% of the tracks as the
most that a mouth may use, 179 wires need 69 um and 189 wires 73 um. The
hit channels are 88.38 um and the stub channels 95.94 um.

Measured at global routing, the nets that cross each mouth are, by the
class of the cell inside the channel that they connect (run r16):

=====================  ======  =========  =======  =======  =====  =====  =====
mouth                  macro   macro      tree     repair   clock  other  total
                       pins    registers  buffers  buffers  gates  logic
=====================  ======  =========  =======  =======  =====  =====  =====
lower hit, base        7       172        5        26       4      21     235
upper hit, base        8       174        8        14       5      25     234
lower stub, base       3       168        6        33       4      12     226
upper stub, base       4       171        4        25       3      21     228
lower hit, two-class   6       170        6        22       7      53     264
upper hit, two-class   2       159        9        24       3      25     222
lower stub, two-class  4       162        6        24       8      25     229
upper stub, two-class  2       169        9        43       6      54     283
=====================  ======  =========  =======  =======  =====  =====  =====

These counts hold every net with one end in the channel and one outside it,
on any layer. On the mouths' gcell edges the router carries 145 to 248
Metal3 and Metal5 wires on 243 to 287 tracks, 55% to 86% of them. The
rows in front of the registers are filled to 91% to 100% of their tracks
in the base and 100% to 109% in the two-class revision, while the middle
rows stay near half full, so the 85% limit is not met at every edge (run
r25). Both revisions route with no violation.

Two further ways to cut the wires were weighed. One address register per
channel saves registers but no wire, because the 19 address sources already
cross each mouth once. The two-class revision's counters add no wire to a
channel, because the channels are held for their own macros' registers.

A channel is kept for its own macros. After the first global placement,
each macro's write, address and capture registers are set in the rows
within 20 um of the macro's pin edge, each at the pin that it drives or
reads, together with the registers of the lap that the macro's reads
expect. They are held there while the other cells spread, with the density
over the rest of the channel at 10%, and are legalized with the others
afterwards. The derandomizer's registers are held in a band 20.24 um deep
in front of its pins, because without it the placer spreads them into the
upper stub channel and along the north band (run r10). While the cells
spread, the north band outside these bands is held at 48%, two points under
its 50% limit, because the repairs that follow add cells there (run r17).
The limit holds the base revision, where the floorplan starts, so that the
drop's logic fits. The two-class revision adds that logic in the north band,
which then reaches 51% in one tile (run r25), and is held to its 60%
utilization limit instead. The scan chains
take each channel's registers as one loop, in from the mouth along one pin
edge and out along the other, so a chain crosses a mouth twice.

Pins follow the data: ``clk_main`` at the southwest corner beside the
chip's clock receiver, ``fe_data0`` to ``fe_data7`` on the north edge in
chip order from the west, ``up_data`` and ``up_frame`` at the top of the east
edge beside the serializer, and the fast-command, control, reset and scan
ports on the south edge.

Clocks and power grid
---------------------

``clk_main`` enters at the southwest corner. Four ``sg13g2_buf_16`` lead it
along the middle of the south band and up the centre line of the spine to a
root at mid-height. Each clock gate is moved to the middle of its registers
and copied once for each 200 um square that its registers cover. The gated
trees are built first, from buffers only, because the flow's clock tree step
copies every tree inverter out to each of its loads, which broke the fanout
limit and added levels (run r09). The root tree is then built from the end
of the trunk with the gates as its sinks, at most eight loads per driver.
The limits are 3.0 ns of insertion delay and 0.6 ns of skew over every
``clk_main`` sink, macro clock pins included, at the slow corner. In the
base the tree gives 2.464 ns and 0.270 ns over 5,925 sinks, with the macro
clock pins at 2.224 to 2.464 ns, and in the two-class revision 2.722 ns and
0.385 ns over 6,164 sinks, with the macro clock pins at 2.435 to 2.626 ns
(run r25). ``clk_ctl`` has a tree of its own with two levels.

The ECO on the routed layout may delay the clock of a register that still
misses setup while the paths that leave it have twice the miss to spare,
by a chain of ``sg13g2_buf_1`` in front of its clock pin. Such a chain
counts in the clock report of the final layout, which must meet the same
limits. Neither revision's ECO adds one in run r25, and the final layouts
give 2.464 ns and 0.270 ns (base) and 2.721 ns and 0.383 ns (two-class).

The grid has Metal1 followpin rails, vertical TopMetal1 straps (2.2 um
every 75.6 um) that are the block's supply pins, and horizontal Metal5
straps. Over the standard-cell rows the Metal5 straps are 1.6 um wide every
128.52 um for each net and lie between the rails, so the rails keep their
own via stacks to TopMetal1 and the straps join TopMetal1 only. Over each
macro, Metal5 straps (1.6 um, the first pair within the macros' periphery
supply band, then every 40.32 um) cross the macro's Metal4 supply pins. The
straps take 3% of the Metal5 tracks over the rows and 11% over the macros.

At 60 mW, at most 50 mA flows per rail. With 1.2 mW in each SRAM and the
rest spread over the cells by area, the worst static drop on the placed
design is 3.9 mV on ``VDD`` and 2.7 mV on ``VSS`` (0.36%) when the chip feeds
the TopMetal1 pins along their length, and 19 mV (1.8%) when they are fed
from their south ends only, within the 32 mV (3%) limit at 1.08 V. These are
estimates from an assumed power, and the sign-off's drop on the routed
layout at the workload's power is still to be run.

Test
----

Every flip-flop is swapped for its scan flip-flop after the floorplan and
stitched by placement into eight chains after the first global placement.
Chains 0 to 6 share the ``clk_main`` flip-flops, each holding one seventh
rounded up (857 or 858 in the base and 891 or 892 in the two-class
revision, run r15), and chain 7 the 48 ``clk_ctl`` flip-flops. A chain
climbs the west half of its strip of the core in bands of four rows and
comes back down the east half. The flip-flops of each channel form one loop
within the chain whose strip holds the channel's mouth (chain 2 for the hit
channels and chain 4 for the stub channels), so a chain enters and leaves a
channel once. No chain ends on the first stage of a synchronizer. With the front-end mask
the chains hold 844 or 845 flip-flops in the base and 878 or 879 in the
two-class revision (run r25). ``scan_en`` drives the clock gates' test enables and a buffer
tree to the scan enables. ``scan_mode`` bypasses both reset synchronizers.
