Wishram-RTX interface
=====================

This page gives everything that can be seen at the ports and through the
register ring. A testbench and a reference model are written from it, so
every number and rule that they need stands here once. The block and its
pipelines are explained in the plan (Wishram-RTX plan).

One slice serves 64 radio bearers. For each bearer it retains up to 32
downlink descriptors that it has forwarded, retransmits those that a
delivery-status report calls lost, and returns each buffer pointer once its
packet is delivered and no retransmission of it is in flight.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.25 ns (800 MHz). Every port except the ring and scan
       ports is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to everything.
   * - ``ring_clk``
     - in
     - Register-ring clock, 5 ns (200 MHz), asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Register-ring reset, active low, asynchronous to everything.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - Opens every clock gate and selects the scan configuration. Held low
       in functional operation.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs: chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. They are low in the RTL, and in the layout they
       carry the last flop of each chain, which has no reset, so they are
       defined only in shift mode.

Each reset is synchronized into its own domain and applied synchronously.
The internal reset of a domain is asserted within three cycles of that
domain's clock after its reset pin falls, and released two to three cycles
after the pin rises.

.. list-table:: Reset requirements
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 20 ns, with both clocks running
     - Every core-domain register: rings (all empty), fences, delivery
       state, walk engines, range queue, retransmit FIFO, egress credits
       (back to 8), counters and ``CTRL``. Also the ring-side half of the
       register handshake.
   * - ``ring_rst_n``
     - 20 ns, with both clocks running
     - The register ring's frame logic (a frame in progress is dropped) and
       the core-side half of the register handshake. Rings, counters and
       ``CTRL`` are kept.

A frame whose last byte is sampled after ``ring_rst_n`` falls is dropped,
and its access is not performed. After ``ring_rst_n`` rises, a frame whose
first byte is sampled at the third rising edge of ``ring_clk`` after the
rise, or later, is executed or passed on (from the fourth when the rise
meets the synchronizer's first edge). One that starts earlier may be
dropped.

The 20 ns covers four ``ring_clk`` cycles, so that the reset of either
domain passes the two-stage synchronizer into the other domain even when it
is the slower clock. A reset may be longer, and both may overlap in any way.

While a domain is in reset its ports accept nothing: ``enq_ready``,
``rpt_ready``, ``free_valid`` and ``egr_valid`` are low during the core
reset, ``ring_out_valid`` is low during the ring reset, and ``egr_credit``,
``egr_done`` and ``ring_in_valid`` are ignored. The outputs are low from
the fourth rising edge of ``clk`` after ``rst_n`` falls (the fifth when the
fall meets the synchronizer's first edge) until the core reset is
released, and ``ring_out_valid`` from the fourth rising edge of
``ring_clk`` after ``ring_rst_n`` falls in the same way. Before then the
ports work as usual. Descriptors and beats taken in those cycles are
cleared with the rest of the core state, and beats and pointers sent in
them count as sent before the reset. A frame that the slice is sending when
``ring_out_valid`` falls is cut short, so the next slice drops it. The
memories are not cleared. No word stored before a core reset is used after
it, because every ring restarts empty.

Enqueue port (north)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``enq_valid``
     - in
     - A descriptor is offered.
   * - ``enq_ready``
     - out
     - The block takes it at this rising edge. Driven from a register.
   * - ``enq_data[71:0]``
     - in
     - Bearer and descriptor, below.

A transfer happens at a rising edge of ``clk`` where ``enq_valid`` and
``enq_ready`` are both high. The source holds ``enq_valid`` and
``enq_data`` until the transfer. ``enq_ready`` does not depend on
``enq_valid`` in the same cycle.

.. list-table:: Descriptor and ``enq_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``sn``
     - NR-U sequence number, modulo 2^24
   * - 47:24
     - ``ptr``
     - Buffer pointer
   * - 61:48
     - ``len``
     - Packet length in bytes
   * - 62
     - ``no_rtx``
     - The packet is retained and freed like any other, but never
       retransmitted
   * - 63
     - ``mark``
     - Carried unchanged
   * - 69:64
     - ``bearer``
     - Radio bearer, 0 to 63 (not part of the stored descriptor)
   * - 71:70
     - reserved
     - Ignored

Bits 63:0 are the descriptor, which is stored and sent unchanged.

While a bearer's ring is not empty, the source gives it consecutive SNs
(each one the previous plus one, modulo 2^24). The first descriptor into an
empty ring may have any SN and starts the ring's window there. A ring holds
32 descriptors, and a descriptor is retained from its acceptance until its
pointer is returned on ``free_ptr``. A slot is released when the free
unit reads its pointer, which can be before the pointer leaves on
``free_ptr``, because up to four read pointers wait there for
``free_ready``. The ring is full when the next SN is 32 or more beyond the
oldest SN of the bearer whose slot has not been released. Slots are
released out of order, and a slot behind the oldest unreleased SN is not
reused until that SN's slot is released. When the accepted descriptor's
ring is full, enqueue holds it until the free unit makes room, and counts
each such cycle in ``ENQ_FULL_STALLS``. The input buffer behind it takes
one more descriptor, and ``enq_ready`` is low from then on until the held
descriptor moves.

Every accepted descriptor is sent once on egress as new traffic
(``rtx`` = 0), in the order of acceptance across all bearers.

Report port (south)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rpt_valid``
     - in
     - A delivery-status beat is offered.
   * - ``rpt_ready``
     - out
     - The block takes it at this rising edge. Driven from a register.
   * - ``rpt_data[79:0]``
     - in
     - The beat, below.

The handshake rules are those of the enqueue port.

.. list-table:: ``rpt_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``bearer``
     - Radio bearer
   * - 29:6
     - ``hds``
     - Highest delivered SN
   * - 53:30
     - ``lost_first``
     - First SN of the lost range
   * - 77:54
     - ``lost_last``
     - Last SN of the lost range
   * - 78
     - ``range_valid``
     - The beat carries a lost range
   * - 79
     - reserved
     - Ignored

Each bearer has a window, its retained SNs that are not yet delivered.
The sink reports on descriptors that it has received, so a beat may make
delivered (or lost) only SNs that have already left on ``egr_valid`` as new
traffic. A beat that breaks this rule can free a pointer before its
descriptor is sent. A
beat is applied in one step to the bearer's state as it stands after every
descriptor accepted in the same cycle as the beat or before it (unless that
descriptor's write was held by a full ring or a full egress buffer), and
after every earlier beat. The step, with all SN arithmetic modulo 2^24:

- ``T`` is the SN of the bearer's last retained descriptor, ``O`` the number
  retained, ``D`` the recorded highest delivered SN and ``V`` whether one is
  recorded. The base is ``D`` when ``V`` is set, else ``T - O``. The window
  is the SNs ``base + 1`` to ``T``, of size ``dt = T - base``. An empty ring
  has an empty window. A beat for a bearer whose ring is empty and which
  has no recorded SN (``O = 0`` and ``V`` clear, as after reset) changes
  nothing and counts in ``RPT_IGNORED``, because such a bearer has no tail.
- Delivery: with ``dn = hds - base``, a beat with ``1 <= dn <= dt`` records
  ``D = hds``, sets ``V`` and makes the ``dn`` SNs ``base + 1`` to ``hds``
  delivered. ``dn = 0`` changes nothing. A larger ``dn`` (an old SN, or one
  not yet enqueued) is ignored and the beat counts in ``RPT_IGNORED``.
- Loss: when ``range_valid`` is set and ``CTRL.RTX_EN`` is 1, the range is
  ``lost_first`` to ``lost_last``, of ``len = lost_last - lost_first + 1``
  SNs, where the difference is taken modulo 2^24 (so ``lost_last`` one below
  ``lost_first`` is a range of 2^24 SNs). A range of more than 32 SNs is
  ignored and the beat counts in
  ``RPT_IGNORED`` (once, even when its delivery was ignored too). Otherwise
  the range is cut to the SNs that this beat makes delivered, ``base + 1``
  to ``hds``, so a beat whose delivery changes nothing accepts no range.
  The SNs left, if any, are one contiguous run. They are accepted for
  retransmission and count once in ``RANGE_COUNT``. Because every SN is
  made delivered once, it is accepted for retransmission at most once.

A ring's window restarts when a descriptor enters an empty ring: ``V`` is
cleared and the new SN is the only one retained.

A beat carries one lost range, so a status with several lost ranges is
sent as several beats of its bearer, in ascending SN order. Each beat but
the last gives as ``hds`` the last SN of its own range, and the last beat
gives the status's highest delivered SN. Every range then lies in the SNs
that its own beat makes delivered, and the beats may arrive with any gap
between them. For example, a status with highest delivered SN 20 and SN 3
and SN 9 lost, on a bearer whose recorded ``D`` is 0, is sent as
(``hds`` 3, lost 3 to 3) and then (``hds`` 20, lost 9 to 9). Sent as two
beats with ``hds`` 20, the second beat would make nothing delivered, and
its range would be cut to nothing.

Retransmission
--------------

Each accepted SN is read from its ring. If the stored descriptor's ``sn``
equals the SN and its ``no_rtx`` bit is 0, it is a hit and is sent on egress
with ``rtx`` = 1 and the stored descriptor unchanged. Otherwise it is a
miss and nothing is sent. Hits count in ``WALK_HITS`` and misses in
``WALK_MISSES``. The SNs of one accepted range are sent in ascending SN
order. Ranges that are walked at the same time, of one bearer or of
several, interleave within the round-robin bounds at a bank and at the FIFO
writer that are given after the table of cases below.

A bearer's SN is settled when its check misses or when the sink reports
the retransmission's payload as read on ``egr_done``. Until every accepted
SN of a bearer is settled, no pointer of that bearer is returned.

The first retransmission of a beat leaves within 11 cycles of the beat,
when nothing else is queued: a beat accepted in cycle 0 whose range holds a
hit gives ``egr_valid`` with that hit in cycle 8, if the walk engines and
the retransmit FIFO are idle, a credit is held (new traffic waiting at
egress does not delay it), and no enqueue or free uses the hit's bank in
its read cycle.

A beat whose range finds a walk engine free and the range queue empty
starts its walk after the same delay as on an idle block, whatever the
other engines are doing. Ranges of beats accepted in consecutive cycles
therefore start their walks in consecutive cycles. A walk requests the next
SN of its range in the cycle after each grant of its bank.

Egress port (south)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``egr_valid``
     - out
     - A beat is sent. Driven from a register.
   * - ``egr_data[71:0]``
     - out
     - Bits 63:0 the descriptor, 69:64 the bearer, 70 ``rtx``
       (1 for a retransmission), 71 zero.
   * - ``egr_credit``
     - in
     - One credit returned, for each cycle that it is high.
   * - ``egr_done``
     - in
     - The payload of one retransmission of bearer ``egr_done_bearer`` has
       been read, for each cycle that it is high.
   * - ``egr_done_bearer[5:0]``
     - in
     - Bearer of the retransmission that ``egr_done`` reports.

The sink takes every beat. The block sends a beat only while it holds a
credit, and holds 8 after reset. The sink returns one credit for each beat,
in the order of the beats, as soon as the beat leaves its input buffer.
Credits only pace the port. A credit counts only against a sent beat
whose credit has not yet come back, and any other credit is ignored, so
the block never holds more than 8. In particular, a credit that arrives
while the block holds all 8 (for instance in the first cycles after a
reset) is ignored. In a cycle with a credit, a waiting retransmission
is sent ahead of waiting new traffic. Retransmissions count in
``RTX_SENT`` and new traffic in ``NEW_SENT``.

The sink reads a retransmission's payload from the buffer that its
descriptor points to, which can take much longer than the credit. Once the
payload is read, it raises ``egr_done`` for one cycle with the beat's bearer
on ``egr_done_bearer``. It does so exactly once for each retransmission,
at any time after the beat, and in any order across beats. New traffic gets
no done, because a beat reports an SN delivered only after the sink has
sent it. The block keeps no copy and sets no limit on the time to a done.
A bearer can have at most 32 SNs accepted and unsettled. A slow done
delays that bearer's frees, and once its ring is full, enqueue holds that
bearer's next descriptor and with it the whole enqueue port, because
descriptors are taken in order. The sink sends no done without a
retransmission. A done that arrives while its bearer has no unsettled SN
is ignored. A done for a retransmission sent before a core reset must not
arrive after that reset, because it would settle an SN accepted after it.

Free-list port (north)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``free_valid``
     - out
     - A buffer pointer is returned. Driven from a register.
   * - ``free_ready``
     - in
     - The buffer manager takes it at this rising edge.
   * - ``free_ptr[23:0]``
     - out
     - The ``ptr`` field of a retained descriptor.

Once ``free_valid`` is high, it and ``free_ptr`` hold until the transfer.
``free_ptr`` and ``egr_data`` come from registers without reset, so they
are undefined while their valid is low.
When ``CTRL.FREE_EN`` is 1, every delivered SN is freed: its descriptor's
pointer is returned exactly once, after its delivery, and its ring slot
becomes free. The free unit reads a slot only while every accepted SN of
its bearer is settled, so a pointer leaves no earlier than the cycle after
the last done or miss that settles its bearer. A pointer read before a
later beat opens its bearer's fence is still returned, because its SN was
delivered before that beat and cannot be in the beat's range. When a
fence opens, or ``FREE_EN`` is cleared, the free unit requests no further
slot of that bearer (of any bearer, for ``FREE_EN``). A request already
made is still served, so at most one more slot is read, and at most four
pointers already read or requested still leave. The
order of returned pointers is free, within a bearer and across bearers.
Each returned pointer counts in ``FREE_COUNT``. Pointers of SNs that are
retained but not delivered are never returned.

The free unit returns at most one pointer a cycle and serves one bearer at
a time. When nothing contends, a delivery beat accepted in cycle 0 gives
``free_valid`` with the first pointer of its bearer in cycle 9, and the
other pointers that the beat delivered follow in consecutive cycles.
Nothing contends when no other bearer has pointers waiting to be freed,
``CTRL.FREE_EN`` is 1, the bearer has no unsettled SN, ``free_ready`` is
high and no descriptor is being enqueued. For example, a beat that delivers
SN 10 to 12 of an idle bearer in cycle 0 returns their three pointers in
cycles 9, 10 and 11, in any order.

Under load the free unit must keep pace with enqueue, or the rings fill
and enqueue stalls. In the testbench's sustained workload (run
``test=workload``, seed 1: an enqueue and a delivery beat offered every
cycle over all 64 bearers, 24,000 cycles measured) the block returned
0.9953 pointers a cycle while it accepted 1.0 descriptors a cycle. A rate
below 0.99 in that workload is a failure.

Register ring (west)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in[7:0]``
     - in
     - Frame byte from the previous slice or the ring controller
   * - ``ring_in_valid``
     - in
     - ``ring_in`` holds a frame byte
   * - ``ring_out[7:0]``
     - out
     - Frame byte to the next slice. Driven from a register.
   * - ``ring_out_valid``
     - out
     - ``ring_out`` holds a frame byte. Driven from a register.

Both sides are sampled and driven on the rising edge of ``ring_clk``. A
frame is six bytes on six consecutive cycles with ``ring_in_valid`` high.
A frame whose valid falls before its sixth byte is dropped. The ring carries
one frame at a time: a controller sends the next frame only after the last
one has come back.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Hop count. The slice that receives 0 executes the frame.
   * - 1
     - Bit 7 write (1) or read (0), bit 6 done, bits 5:0 register address
   * - 2 to 5
     - Data, least significant byte first

Every slice sends every complete frame on with the hop count decreased by
one (0 becomes 255). The executing slice performs the access in the core
domain, sets the done bit, and for a read replaces the data with the
register's value. When the core is in reset, or its reset reaches the
ring side before the acknowledge does, the frame goes on with the done bit
and the data as received, and no register keeps a change: a write that the
core made just before its reset is cleared by that reset. The next slice
samples the first byte of the outgoing frame 3 ``ring_clk`` cycles after
this slice sampled the last byte of the incoming one when the slice passes
the frame on, and 3 to 8 cycles after it when the frame is addressed to
this slice. That is 6 cycles when the access is made (7 where the edges of
the two clocks meet, 8 where a synchronizer adds one), and 3 to 7 when a
core reset stops the access (8 where a synchronizer adds one). The six
bytes are consecutive.

.. list-table:: Registers (32 bits, in the core domain)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x57524D31
     - Block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x3
     - Bit 0 ``RTX_EN``: lost ranges are accepted. While it is 0 a beat's
       range is not looked at, and a long one is not counted. Bit 1
       ``FREE_EN``: the free unit returns pointers. Other bits read 0
       (bit 2 is ``URGENT_EN`` in the ECO revision, see below). Change
       bits 0 and 1 only while no beat is in flight, because their effect
       on a beat in the report pipeline is not defined.
   * - 0x02
     - ``SCRATCH``
     - RW
     - 0
     - No effect
   * - 0x04
     - ``ENQ_COUNT``
     - counter
     - 0
     - Descriptors accepted
   * - 0x05
     - ``ENQ_FULL_STALLS``
     - counter
     - 0
     - Cycles in which enqueue held a descriptor for a full ring
   * - 0x06
     - ``RPT_COUNT``
     - counter
     - 0
     - Beats accepted
   * - 0x07
     - ``RANGE_COUNT``
     - counter
     - 0
     - Lost ranges accepted (at least one SN left after the cut)
   * - 0x08
     - ``RPT_IGNORED``
     - counter
     - 0
     - Beats with an ignored delivery or range
   * - 0x09
     - ``WALK_HITS``
     - counter
     - 0
     - Checks that hit
   * - 0x0A
     - ``WALK_MISSES``
     - counter
     - 0
     - Checks that missed
   * - 0x0B
     - ``RTX_SENT``
     - counter
     - 0
     - Retransmissions sent
   * - 0x0C
     - ``NEW_SENT``
     - counter
     - 0
     - New descriptors sent
   * - 0x0D
     - ``FREE_COUNT``
     - counter
     - 0
     - Pointers returned
   * - 0x10 + n
     - ``WALK_CHECKS_n``
     - counter
     - 0
     - Checks made by walk engine n, for n below ``WALK_ENGINES``

Counters are 32 bits and wrap. A write of any value clears a counter, and
an event in the same cycle as the clear is lost. Writes to read-only and
unused addresses are ignored, and reads of unused addresses return 0.
Counters, ``CTRL`` and ``SCRATCH`` are cleared by ``rst_n`` only.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Enqueue write, free read and walk reads on one bank in one cycle
     - The enqueue write goes first, then the free read, then the walks in
       round-robin order (below). The others wait and keep their requests.
       Seen at the ports as throughput and as the order of
       retransmissions.
   * - Hits of several walk engines for the retransmit FIFO in one cycle
     - The FIFO takes one, in round-robin order (below). The others wait in
       their engines' hit queues. Seen at the ports as the order of
       retransmissions.
   * - Enqueue, report and free on one bearer in one cycle
     - All three take effect. The report sees the bearer as the report port
       section states, so a descriptor accepted after the beat is outside
       the beat's window.
   * - A walk hit and a free of the same SN
     - Cannot happen. An SN is freed only once delivered before its range
       was accepted, or once every accepted SN of its bearer is settled.
   * - Two lost ranges of one bearer in flight
     - Both are walked. Pointers wait until both are settled.
   * - A lost range of an SN that is already delivered
     - That SN is cut from the range.
   * - Retransmission and new traffic waiting in one cycle
     - The retransmission is sent.
   * - Retransmit FIFO full
     - The walk engines wait. Nothing is lost.
   * - No credit
     - Nothing is sent until a credit returns. Enqueue stops when its egress
       buffer is full. With no credit held, the egress buffer holds 4
       descriptors and the enqueue stages 3 more, so after a reset with no
       credit returned the port takes 15 descriptors (8 of them sent).
   * - A ring frame during a core reset
     - Forwarded with done 0 and its data unchanged.
   * - A credit during or just after a core reset
     - Ignored. The block holds 8 credits after the reset.
   * - A fence opens while the free unit holds pointers of its bearer
     - Those pointers are returned. They belong to SNs made delivered
       before the beat, which the beat's range cannot hold.
   * - ``egr_done`` for a bearer with no unsettled SN
     - Ignored.
   * - A counter event and a clear of that counter in one cycle
     - The counter reads 0 afterwards.

Each bank keeps a round-robin pointer over the walk engines. In a cycle
that the walks get, the bank grants the first requesting walk at or after
the pointer, and the pointer moves to the engine after it. A cycle taken
by the enqueue write or the free read grants no walk and leaves the pointer
alone. A waiting walk request is therefore passed over for at most
``WALK_ENGINES - 1`` grants to other walks. With ``WALK_ENGINES`` = 3, a
walk request is denied at most 2 cycles in a row while enqueue and the free
unit leave its bank alone.

The FIFO writer takes one hit a cycle from the engines' hit queues with a
pointer of the same kind. An engine that offers a hit waits at most
``WALK_ENGINES - 1`` = 2 cycles in which the FIFO takes a hit of another
engine.

A core reset puts every bank's pointer and the FIFO writer's pointer at
engine 0, whatever they held before. The first walk grant at a bank after
the reset therefore goes to the lowest-numbered engine that requests, and
the pointer then moves as above. For example, when engines 0, 1 and 2 all
request one bank in the same cycle after a reset, that bank grants them in
the order 0, 1, 2, even if the reset came just after a grant to engine 0
had moved the pointer to engine 1. The FIFO writer takes the engines'
first hits after a reset in the same order. This holds from the first
cycle after the reset ends. The ring reset leaves both pointers alone.

Within these bounds the interleaving of ranges walked at the same time is
free. Both bounds can be seen at the egress port. For example, when three
walks wait on one bank and only their SNs in that bank hit, the hits leave
in the order of the bank's grants, so each walk's first hit is among the
first three retransmissions. When three walks of hits keep the FIFO busy
and each keeps a hit ready, no walk waits for more than two retransmissions
of the others between two of its own.

ECO revision
------------

The ECO revision (``wishram_eco``) keeps every port, register and rule of
this page except bank access, which it changes so that no walk can be held
off its bank for good. The base revision gives enqueue fixed priority at
every bank, so a source that keeps writing the bank that a walk waits on
delays that walk without bound. Both revisions ship, and the base is the
one in use until the change is accepted.

Each walk engine counts the consecutive cycles in which its bank request is
denied, in a 2-bit counter that stops at 3. It holds the count in a cycle
without a request, and clears it at a grant and on a core reset. A walk whose count is 3 is urgent. An urgent walk outranks enqueue
and the free unit at the bank that it requests, until it is granted.

.. list-table:: Grant at one bank in the ECO revision
   :header-rows: 1

   * - Requests at the bank
     - Granted
   * - No urgent walk
     - As in the base: enqueue, else the free unit, else the walks in
       round-robin order
   * - One urgent walk, with or without enqueue, the free unit or other
       walks
     - The urgent walk
   * - Several urgent walks
     - The first urgent walk at or after the round-robin pointer. The
       pointer moves past each granted walk, urgent or not, as in the base

Every request that is not granted waits and is kept. In particular an
enqueue write that meets an urgent walk takes no effect in that cycle: the
descriptor is not written, the tail SN, ``occ`` and the egress buffer do
not change, and the write is made in the first later cycle in which the
bank grants it. A beat sees such a write only once it is made, as it sees
a write held by a full ring or a full egress buffer.

A walk request is denied at most 3 times before its walk is urgent, and an
urgent walk waits at most for the other ``WALK_ENGINES - 1`` walks, each
urgent at the same bank and each granted at most once before it. So with
three walk engines a walk request is denied at most 5 times in a row and is
granted by its sixth cycle, whatever enqueue and the free unit do. In the
base revision the same bound holds only while enqueue and the free unit
leave the bank alone (at most ``WALK_ENGINES - 1`` = 2 denials).

Enqueue sees a denial as a held write. ``enq_ready`` keeps its rule: it is
low in a cycle after the input buffer has filled behind a held descriptor.
At the full rate of one descriptor a cycle, each denied write makes
``enq_ready`` low for one cycle, one cycle later, and the port takes the
descriptor in the cycle after. An urgent grant costs enqueue at most the
one cycle in which it is made, and a walk is urgent only after three
denials, so each walk engine takes at most one enqueue cycle in four at the
banks. With one walk of misses contending for the banks that enqueue
writes, enqueue therefore keeps at least three descriptors in four cycles
during the walk. A walk of hits also sends its retransmissions, and egress
sends those ahead of new traffic, as in the base: enqueue is then held by
the full egress buffer more than by the banks, and its rate during such a
walk is bounded by the egress share, not by this rule (the bench reports
it as ``contention_enqueue_rate`` without a bar). In the sustained
workload the enqueue rate stays at 0.99 or more.

The first retransmission of a beat, with no other walk or retransmission
queued and a credit held, leaves within 11 + 3 + (``WALK_ENGINES`` - 1)
cycles of the beat (16 with three engines): the 11 of the base, plus at
most 3 + (``WALK_ENGINES`` - 1) denials of the range's first read.

Software control of the rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision, ``CTRL`` bit 2 is ``URGENT_EN``. It is read and
written with the other bits of ``CTRL``, resets to 0, and is cleared by
``rst_n`` only, so a ring reset keeps it. While it is 0 no walk is urgent
at any bank and every bank grants exactly as in the base revision. While
it is 1 the rule above applies with all of its bounds. So after a core
reset the revision behaves as the base until software sets the bit. In the
base revision bit 2 is unused (it reads 0 and writes to it are ignored).

Unlike bits 0 and 1, ``URGENT_EN`` may change while traffic runs. Only the
banks' urgent terms depend on it. The walk engines' denial counts and
urgent flags run as described above at both values, so a walk that is
denied while the bit is 0 still counts its denials and sets its flag, and
keeps them until it is granted or a core reset clears them.

Take a write to ``CTRL`` that the core domain performs in cycle t (the
cycle in which the access reaches the register file). The bit holds the
new value from cycle t+1, and the banks' urgent terms follow it from cycle
t+2. In cycle t+1 every bank still grants under the old value.

- Bit set (0 to 1). From cycle t+2 every walk whose urgent flag is set is
  urgent at its bank, so a walk whose count already stands at 3 is
  urgent from cycle t+2 and is granted by cycle t+4. A walk whose count is
  below 3 at cycle t+2 follows the rule from its present count. Counted
  from cycle t+2, every walk request is therefore denied at most 5 times in
  a row, as in the bound above.
- Bit cleared (1 to 0). A bank whose urgent register is set in cycle t+1
  grants its urgent walk in that cycle, as the rule says. From cycle t+2
  every bank grants in the base order. A walk that is still urgent keeps
  its count of 3 and its flag, competes in the base order, and is urgent
  again two cycles after the bit is next set.

No grant is lost or repeated at a change. In every cycle each bank grants
at most one request, chosen under the one value of the term that its
register holds, and a request that is not granted waits and is kept, as in
every other cycle.

Registers of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision adds these registers. Each bank's urgent term is registered a
cycle ahead, so in every cycle after one in which ``URGENT_EN`` is 1 it
equals the term as written above, and the grants are exactly those of the
table. After a cycle in which ``URGENT_EN`` is 0 the term is clear.

.. list-table:: Registers of the ECO revision
   :header-rows: 1

   * - Register
     - Bits
     - Next value
   * - ``u_walk[w].u_engine.denials``
     - 2
     - 0 on a core reset or a grant, else one more while the request is
       pending, up to 3
   * - ``u_walk[w].u_engine.urgent``
     - 1
     - 0 on a core reset or a grant, else set when a pending request meets
       a count of 2, else held
   * - ``u_bank[k].u_arbiter.urgent_n``
     - 1
     - Low when ``URGENT_EN`` is 1 and some engine requests bank ``k`` with
       its next urgent flag set (the bank's urgent term, inverted)
   * - ``u_reg_file.urgent_en``
     - 1
     - 0 on a core reset, else bit 2 of a write to ``CTRL``, else held

An engine whose next urgent flag is set is not granted in that cycle, so
it still requests the same bank in the next one. The term is kept inverted
because the scan flops of the kit have only an inverted output, which then
gives the term itself to the request gates.

.. list-table:: Where requests meet, ECO revision
   :header-rows: 1

   * - Case
     - Outcome
   * - An urgent walk and an enqueue write on one bank in one cycle
     - The walk reads. The write waits in its stage and is made when
       granted.
   * - An urgent walk and a free read on one bank
     - The walk reads. The free read waits.
   * - Enqueue write held by a denial while the egress buffer is full
     - The write waits for both. It is made in the first cycle with a
       grant and room.
   * - A walk granted in the cycle after its count reached 3
     - Count and urgent flag clear. Its next request starts from 0.
   * - Core reset while a walk is urgent
     - Count and flag clear with the rest of the core state.
   * - Walks denied while ``URGENT_EN`` is 0
     - Counts and flags run as usual. No bank term is set, and the bank
       grants in the base order, so a walk can starve there as in the base.
   * - ``URGENT_EN`` set while a walk with a count of 3 is denied
     - The walk is urgent from the second cycle after the write and is
       granted by the fourth.
   * - ``URGENT_EN`` cleared while a bank's urgent register is set
     - The bank grants its urgent walk in the cycle after the write. From
       the second cycle it grants in the base order, and the walk keeps its
       flag until granted.
   * - ``URGENT_EN`` written in the same cycle as a grant
     - The grant stands. The write changes the terms from the second cycle
       after it.
   * - Core reset
     - ``URGENT_EN`` clears with ``CTRL``. The banks grant in the base
       order until software sets it again.
   * - Ring reset
     - ``URGENT_EN`` keeps its value, and so does the rule.
