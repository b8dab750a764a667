Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. Each row below is a fault shown with
a failing case, the fix that the plan now carries, and the test or run that
covers it. Rows R8 onwards were found while the specification was written,
and were checked in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bearer 9 holds SN 100 to 131 and every walk engine is busy. A beat
       with highest delivered 120 and lost 101 to 103 waits in the range
       queue. The in-flight count rose only at the FIFO write, so the free
       unit returns 100 to 120, and the walk then retransmits returned
       buffers. The free read of SN 100 also races the FIFO write, a bypass
       never raised the count, and the count fell at the send while the
       receiver still held the descriptor.
     - high
     - A per-bearer fence, raised when the report unit accepts the range in
       the same read-modify-write that records the highest delivered SN,
       lowered per SN on a miss or when the retransmission's credit
       returns. A bypass counts as a FIFO write. The free unit never frees
       a bearer whose fence is open.
     - Message model (ownership). Bench run ``fence``.
   * - R2
     - Each freed pointer needs a bank read, and enqueue takes the free
       unit's bank one cycle in eight with random bearers. Free runs at 0.83
       to 0.87 a cycle, the 2,048 slots fill within about 16,000 cycles,
       and enqueue settles near 0.87. With 64 bearers at equal SN the free
       unit trails enqueue on one bank and both end near 0.5.
     - high
     - The free unit holds the next eight slots of its bearer, one in each
       bank, and requests one whose bank enqueue's stages do not use.
       Pointer order is free. Free ranks above the walks.
     - Bench runs ``workload`` (20,000 cycles past ring-fill time) and
       ``lockstep``.
   * - R3
     - ``ctx_dlv`` held the head and highest delivered SN with no reset.
       From an all-ones start, bearer 0 has head 0xFFFFFF, and after SN 0 to
       3 a report of highest delivered 1 returns slot 31's pointer and
       leaks SN 3. After a reset in mid-traffic the free unit returns
       pointers from before the reset.
     - high
     - No macro word is trusted after ``rst_n``. Occupancy, fences and a
       delivered-valid bit are flops, the head is the tail less the
       occupancy, and the first enqueue into an empty ring starts its
       window.
     - Gate simulation from all-ones and random starts. Bench run
       ``resets``.
   * - R4
     - In the base, enqueue always wins its bank, so synthesis leaves it no
       hold path. The ECO would add about 76 hold multiplexers besides the
       counters, urgent flags and arbiter changes, 236 to 300 cells for four
       walk engines before repair.
     - high
     - The base's enqueue write stage also pushes the egress buffer and
       holds while it is full, so the hold path exists. The ECO adds the
       bank denial to it. Density stays below 60% around the arbiters and
       that stage.
     - ECO estimate at first synthesis. The ECO run's added, resized and
       moved cells.
   * - R5
     - ``ctx_dlv`` had two owners on one read and one write port. At one
       beat a cycle the report unit uses both ports, so the free unit can
       neither write its head nor read the next bearer's highest delivered
       SN.
     - medium
     - Each context macro has one writer and one reader. The free unit gets
       its work from per-bearer pending counts and keeps its progress in
       flops.
     - Pipeline model. Bench run ``workload`` with back-to-back beats.
   * - R6
     - The central column left about 6,500 um2 for logic, so its units
       started at 70% density and reached 76 to 87% after scan and repair,
       while the outer two thirds of the north and south bands were given
       nothing.
     - medium
     - Only the bank path and the context loop stay central. The register
       ring and counters go to the west end, the egress buffer and port
       stages along their edges. Region densities are recorded.
     - Floorplan check in CI. First placement record.
   * - R7
     - Bearer plus first and last SN is 54 bits against the 46-bit range
       lists, and head, highest delivered SN and free progress is 72 bits
       against a 64-bit word.
     - medium
     - A range entry is bearer, first SN and count minus one (35 bits).
       ``ctx_dlv`` holds only the highest delivered SN.
     - Bench run ``limits`` (32-SN range, wrap at 2^24).
   * - R8
     - Bearer 5 holds SN 10 to 20 with 12 delivered. Two beats each report
       highest delivered 12 and lost 14 to 16. Both ranges were accepted,
       so SN 14 to 16 went out twice, and repeated beats with a 32-SN range
       overflowed a 6-bit fence after two.
     - medium
     - A range is cut to the SNs that its beat newly delivers, so each SN
       is accepted at most once and a fence never exceeds 32.
     - Bench run ``limits`` (repeated beats).
   * - R9
     - The free unit has freed slots 3 and 4 of its bearer ahead of slot 2
       when a new range opens the fence. Moving to another bearer would
       leave slot 2 retained with no record that 3 and 4 are gone.
     - medium
     - The free unit selects no new slot while the fence is open, but it
       stays on the bearer until no freed slot lies beyond an unfreed one.
       Those slots were delivered before the range, so they are outside it.
     - Pipeline model. Bench run ``fence``.
   * - R10
     - The sink returns credits for beats sent before a core reset. The
       block, back at 8 credits, counted them and sent 10 beats into an
       8-entry sink.
     - medium
     - A credit that arrives while no beat awaits one is ignored.
     - Bench run ``resets``.
   * - R11
     - A register frame addressed to the slice arrives while the core is
       in reset. The ring side waits for an acknowledge that never comes,
       and the ring stops.
     - medium
     - The core reset is synchronized into the ring domain, clears that
       side of the handshake, and the frame goes on with its done bit
       clear.
     - Bench run ``resets``.
   * - R12
     - Bearer 0 holds SN 2 to 5 and a beat delivers 2 and 3. The free unit
       frees SN 3 first, ``occ`` falls to 3, and enqueue writes SN 6 into
       slot 2, which still holds SN 2. SN 2's pointer leaks and SN 6's is
       later returned undelivered. Found by the message model and in the
       lockstep profile.
     - high
     - ``occ`` counts the span from the head to the tail and falls only as
       the head advances. Slots freed out of order are kept in a per-bearer
       ``freed`` mask.
     - Message and pipeline models. Bench runs ``lockstep`` and ``limits``
       (full ring).
   * - R13
     - With 64 bearers at equal SN, enqueue holds one bank for 64 cycles.
       A free unit that stays on its bearer until no freed slot lies beyond
       an unfreed one waits on that bank, and enqueue measured 0.58 a cycle.
     - high
     - The free unit moves on when every slot left lies in a busy bank, and
       the ``freed`` mask keeps its progress for a later visit.
     - Bench run ``lockstep`` (enqueue and free rates).
   * - R14
     - All 8 credits are in use and SN 100 waits in the egress buffer. A
       beat with highest delivered 100 frees its pointer, and the
       descriptor then leaves from a returned buffer. Found by the message
       model.
     - medium
     - The interface states that a beat reports only SNs already sent as
       new traffic, as a sink can only report what it received.
     - Message model. The bench's reporter keeps to the rule.
   * - R15
     - After reset, bearer 3 has never been used and its ``ctx_enq`` word
       is random. A beat whose highest delivered SN happens to equal that
       word would be taken as ``dn = 0`` and one that differs as ignored,
       so the outcome depended on the macro's contents.
     - low
     - A beat for an empty ring with no recorded SN is always ignored and
       counted.
     - Bench runs ``registers`` and ``resets`` (``RPT_IGNORED``).
