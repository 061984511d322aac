Interface
=========

Ports
-----

Every port except the clocks, the resets and the scan ports has a register
right behind it (inputs) or in front of it (outputs). Budgets count from the
mean clock arrival at the port registers, with an ``sg13g2_buf_2`` driver and
20 fF on every port.

=====================  =====  =========  ========  ==================================
port                   dir    clock      budget    function
=====================  =====  =========  ========  ==================================
``clk_main``           in                          main clock, 120.24 MHz
``rst_main_n``         in     async                ``clk_main`` domain reset, low
``fe_data0..7[15:0]``  in     clk_main   3.3 ns    front-end ports, one per chip
``fc_strobe``          in     clk_main   4.2 ns    high in phase 0 of every crossing
``fc_cmd[3:0]``        in     clk_main   4.2 ns    fast command, read in phase 0
``up_data[15:0]``      out    clk_main   3.7 ns    uplink word
``up_frame``           out    clk_main   3.7 ns    high with a frame header
``clk_ctl``            in                          control clock, 40 MHz
``rst_ctl_n``          in     async                ``clk_ctl`` domain reset, low
``ctl_req``            in     clk_ctl    10 ns     request
``ctl_we``             in     clk_ctl    10 ns     1 for a write
``ctl_addr[7:0]``      in     clk_ctl    10 ns     register address
``ctl_wdata[15:0]``    in     clk_ctl    10 ns     write data
``ctl_ack``            out    clk_ctl    10 ns     acknowledge
``ctl_rdata[15:0]``    out    clk_ctl    10 ns     read data
``scan_en``            in     both       10 ns     scan shift enable (shift mode)
``scan_mode``          in     static               test mode, bypasses reset synchronizers
``scan_in[7:0]``       in     both       10 ns     scan chain inputs (shift mode)
``scan_out[7:0]``      out    both       10 ns     scan chain outputs (shift mode)
=====================  =====  =========  ========  ==================================

In functional use ``scan_en``, ``scan_mode`` and ``scan_in`` are 0.

Control port
------------

The control port is a four-phase request/acknowledge handshake on
``clk_ctl``:

1. The master sets ``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` and raises
   ``ctl_req`` in the same or a later cycle. It holds all four until it sees
   ``ctl_ack`` high.
2. The port carries out the transfer in the ``clk_main`` domain and raises
   ``ctl_ack``. After a read, ``ctl_rdata`` holds the register value while
   ``ctl_ack`` is high. After a write, ``ctl_rdata`` is 0.
3. The master lowers ``ctl_req``. At the ``clk_ctl`` edge after the one
   that samples ``ctl_req`` low, the port lowers ``ctl_ack`` and returns
   ``ctl_rdata`` to 0. The next request may be raised once ``ctl_ack`` is
   low.

``ctl_req`` is a level, so a request that is high while either domain is in
reset is carried out once both resets have ended, and a request that meets a
reset of either domain halfway, and is not acknowledged during it, is
carried out again from the start. A read then returns the value after the
reset, and a repeated write leaves the same result. A reset of one domain never changes a register of the other, so a
write that meets a ``clk_ctl`` reset leaves the register with either its old
or its new value, whole. ``ctl_ack`` and ``ctl_rdata`` change only at
``clk_ctl`` edges, except that a ``clk_ctl`` reset clears them at once.
``ctl_ack`` is low during a ``clk_ctl`` reset. During a ``clk_main`` reset
it rises only in the first two ``clk_ctl`` cycles after ``rst_main_n``
falls, and then only for a transfer that the ``clk_main`` side carried out
before the reset, with that transfer's read data. Such a transfer is not
carried out again, so a read acknowledged this way returns the value from
before the reset, and a write acknowledged this way leaves the register at
its reset value. Every other transfer that meets a ``clk_main`` reset is
carried out after it, so a read returns the value after the reset and a
write leaves the written value. The ``clk_main`` side carries out no
transfer before the 32nd edge after the one that releases its logic (the
second edge after ``rst_main_n`` rises). That gives an acknowledge from
before the reset time to reach ``ctl_ack`` for ``clk_ctl`` periods up to
100 ns.

A transfer takes three ``clk_main`` cycles on the main side, and ``ctl_ack``
rises at the fifth ``clk_ctl`` edge, counting the edge that samples
``ctl_req``, or at the sixth when the acknowledge level changes too close to
an edge for the port's synchronizer to take it there. The request level
rises at the ``clk_ctl`` edge after the one that samples ``ctl_req``, and
the ``clk_main`` side carries out the transfer (a write takes effect, a read
takes its value) at the third ``clk_main`` edge after that, or at the fourth when the level changes too close to the first
edge for its synchronizer to take it there. A master that lowers
``ctl_req`` before ``ctl_ack`` rises still has its transfer carried out, and
``ctl_ack`` is then high for one cycle. It must still hold ``ctl_we``,
``ctl_addr`` and ``ctl_wdata`` until ``ctl_ack`` rises. A new request is
taken once the previous acknowledge has fallen on both sides. After a
one-cycle acknowledge the fall on the ``clk_main`` side can reach the port
one edge late, so a request sampled at the first ``clk_ctl`` edge after
``ctl_ack`` falls may be taken one edge later, and its ``ctl_ack`` then
rises at the sixth edge.

With ``scan_mode`` high the reset synchronizers are bypassed, so a
``clk_ctl`` reset ends as soon as ``rst_ctl_n`` rises. A short pulse during
a transfer then clears the port's acknowledge synchronizer before the
``clk_main`` side has lowered its acknowledge, and the port can take that
acknowledge for a new request. The new request then returns the read data
of the old one and is not carried out. Control transfers across a
``clk_ctl`` reset are therefore not supported with ``scan_mode`` high. In
functional mode the synchronizer's release comes at least one ``clk_ctl``
cycle after the pin rises, which covers the ``clk_main`` side's three
cycles.

Registers
---------

Registers are 16 bits wide and live in the ``clk_main`` domain. Bits not
listed read as 0 and ignore writes. Unlisted addresses read as 0, ignore
writes and still acknowledge.

==========  ====================  =======  ========================  ==================================================================
address     name                  type     reset                     contents
==========  ====================  =======  ========================  ==================================================================
``0x00``    ``VERSION``           RO       ``0x0102``, ``0x0202``    design revision
``0x01``    ``LATENCY``           RW       500                       [8:0] trigger latency *L* in crossings (1 to 500)
``0x02``    ``FE_DELAY``          RW       0                         [2p+1:2p] delay of port *p* in crossings
``0x03``    ``FE_MASK``           RW       0                         [c] 1 masks front-end port *c* (``fe_data``\ *c*)
``0x04``    ``DERAND_FILL``       RO       0                         [11:0] committed derandomizer words not yet fetched by the arbiter
``0x05``    ``CROSSING``          RO       0                         [11:0] crossing number, loaded at edge *s* + 1 of each crossing
``0x08``    ``CLASS_LOW``         --, RW   0, ``0xFFFF``             [4i+3:4i] class threshold of chip *i*, for *i* from 0 to 3
``0x09``    ``CLASS_HIGH``        --, RW   0, ``0xFFFF``             [4i+3:4i] class threshold of chip 4 + *i*, for *i* from 0 to 3
``0x10+c``  ``TRUNC_COUNT[c]``    CNT      0                         stubs of chip *c* dropped at a full window, of both classes
``0x18``    ``FC_PARITY_ERRORS``  CNT      0                         fast commands with bad parity
``0x19``    ``ACCEPTS``           CNT      0                         accepts executed, dropped ones included
``0x1A``    ``ACCEPT_DROPS``      CNT      0                         accepts dropped at a full accept queue
``0x1B``    ``DERAND_OVERFLOWS``  CNT      0                         packets stored as an overflow header
``0x1C``    ``TAG_ERRORS``        CNT      0                         accepts that read a stale tag
``0x1D``    ``NODATA_ACCEPTS``    CNT      0                         no-data accepts that the readout engine starts
``0x20+c``  ``HIGH_DROPS[c]``     --, CNT  0                         high-class stubs of chip *c* dropped at a full window
==========  ====================  =======  ========================  ==================================================================

Where a row gives two types or resets, the first is that of the base
revision and the second that of the two-class revision. The map is that of
release 1.3. Releases 1.1 and 1.2 read ``VERSION`` as ``0x0101`` and
``0x0201``, and release 1.0 as ``0x0100`` and ``0x0200``, without
``FE_MASK`` (address ``0x03`` reads as 0). Counters (CNT) are
16 bits and count up. An increment that would pass ``0xFFFF`` leaves
``0xFFFF``. A write of any value clears a counter. Reserved registers (--) read as 0 and ignore writes.
``FC_PARITY_ERRORS`` and ``ACCEPTS`` count at edge *s* + 2 of the command's
crossing, and ``ACCEPT_DROPS`` at *s* + 3. ``TAG_ERRORS`` and
``NODATA_ACCEPTS`` count at edge *s* + 6 and ``DERAND_OVERFLOWS`` at
*s* + 7 of the crossing in which the readout engine starts the accept. A
read of ``DERAND_FILL`` carried out at edge *n* returns the fill after edge
*n* - 2, except that a read at edge *s* + 3 of a crossing with a resync
returns 0.

In the two-class revision a stub whose bend magnitude is at most its chip's
threshold is high class. The reset value ``0xFFFF`` makes every stub high
class, so the window contents and ``TRUNC_COUNT`` equal those of the base
revision until software writes a threshold. The classes, the window order,
the drops and the edges at which the counters show them are specified in
the two-class revision section of :doc:`plan`.

A masked port is taken as if its chip had sent three all-ones words in
every crossing slot, so each of its four slots is empty. None of the stubs
of a masked crossing enters a window or counts in ``TRUNC_COUNT`` or
``HIGH_DROPS``, and the latency store keeps an empty crossing for it, so the
packet of a masked crossing holds no slot of that chip. In the two-class
revision a high-class stub of another chip can still push an entry that the
port delivered before the mask out of a full window, and the masked chip's
``TRUNC_COUNT`` then counts it. The mask is applied to the words as the port register takes them, before the port's
delay. The words that port *p* delivers in crossing slot *Y* (cycles
*s*\ :sub:`Y` to *s*\ :sub:`Y` + 2) are masked when bit *p* of
``FE_MASK`` is 1 in cycle *s*\ :sub:`Y` - 1, that is, after a write that
took effect at edge *s*\ :sub:`Y` - 2 or earlier. The record of crossing
*X* holds the words that port *p* delivered in slot *X* - *d*, where *d* is
the port's delay, so the crossing is masked when the bit is 1 in cycle
*s*\ :sub:`X` - 3\ *d* - 1. After a ``clk_main`` reset the port masks are
first loaded at edge *s*\ :sub:`0` + 2 of the first crossing, so crossings 0
to *d* of a port are taken unmasked whatever ``FE_MASK`` holds. Alignment,
fast commands, the crossing count and the other ports do not depend on the
mask.

``LATENCY`` is used by an accept at its decode edge. Crossing *X* takes
``FE_DELAY`` as it stands at edge *s*\ :sub:`X` + 1, for the stub window
and the latency store alike. A changed delay may repeat or skip a crossing
of that port in the records that follow, so it should be set before the
front-end chips send data. After a ``clk_main`` reset a new delay takes
effect at crossing 10 at the earliest, so crossings 0 to 9 are taken with
delay 0.

Simultaneous events
-------------------

=============================================  =====================================================
events in one cycle or crossing                outcome
=============================================  =====================================================
counter increment and control clear            the counter is loaded with the increment (1 or 2, up to 16 in the two-class revision), so no event is lost
control read and counter increment             the read returns the value before the increment
accept with resync in one command              the accept is kept and gives the first packet after the resync
accept with crossing reset in one command      both execute, and the packet header carries the number that the requested crossing had when it was written
crossing reset within a window                 the frame header carries the number of the window's offset-0 crossing, counted before the reset
resync with crossing reset in one command      both execute, and the new window's header carries crossing number 0
derandomizer line write and arbiter line read  the write goes first, and the read waits for the next free cycle
accept while four accepts wait                 the accept is dropped and counted in ``ACCEPT_DROPS``, unless the queue releases one in the same crossing, in which case it is kept
fast command with bad parity                   no bit is executed, and ``FC_PARITY_ERRORS`` counts once
``LATENCY`` write and accept in one cycle      the accept uses the value before the write
class threshold write during a window          each stub keeps the class given by the thresholds held before its record is aligned (edge *s* + 3), so a window may hold stubs of both values. The edge of the write is not visible at the ports, so either class is correct for a crossing whose strobe falls between the ``clk_ctl`` edge that samples ``ctl_req`` and ``ctl_ack`` rising
high-class stub kept while the window is full  the last low-class entry is dropped and counted in ``TRUNC_COUNT`` of its own chip in the same cycle as the high-class stubs of that crossing
several drops of one chip in one cycle         the counter adds all of them in that cycle, at most 16 for ``TRUNC_COUNT`` and 2 for ``HIGH_DROPS``
dropped high-class stub                        ``HIGH_DROPS`` and ``TRUNC_COUNT`` of its chip count it in the same cycle
resync discarding a window with drops          drops counted before the resync stay counted, and the drops of the crossing before the resync are counted in full
``FE_MASK`` write during a window              each crossing of the window is taken with the mask of its own delivery slot, so a window may hold a port's stubs from crossings before the change and none after it, or the reverse. The edge of the write is not visible at the ports, so either outcome is correct for a crossing whose delivery slot (3\ *d* cycles before its own slot) falls between the ``clk_ctl`` edge that samples ``ctl_req`` and ``ctl_ack`` rising
``FE_MASK`` and ``FE_DELAY`` writes            the control port carries one transfer at a time, and a transfer takes at least five ``clk_ctl`` cycles (five crossings), so two writes never fall in one cycle or one crossing. The mask acts at delivery and the delay after it, so when a port's delay grows after its mask was set, the next records may still hold words that the port delivered before the mask took effect
readout of a crossing stored before a change   the packet holds what was stored when the crossing was written. A mask change never alters a stored crossing, in either direction
``FE_MASK`` and a ``clk_main`` reset           ``FE_MASK`` and every port's mask return to 0, and crossings 0 to *d* of a port with delay *d* are taken unmasked. The first read after the reset returns 0, and the first write masks from the slot that the edge rule gives, but never before crossing *d* + 1 of a port
``FE_MASK`` and a ``clk_ctl`` reset            ``FE_MASK`` keeps its value and masking goes on unchanged. A mask write that meets the reset leaves the old or the new value, whole, and the first transfer after the reset reads the value that masking uses
=============================================  =====================================================
