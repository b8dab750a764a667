Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. Each row below is a fault shown with
a failing case, the fix that the plan now carries, and the test or run that
covers it. Rows R8 to R15 were found while the specification was written,
and were checked in the same way. Rows R16 to R19 come from a second
reading of the plan against the requirements. Two more cases of that
reading were R12 and R13 again, and their tests were added to those rows.
R20 was found by running the payload-done test on more seeds. Rows R21
to R28 come from a review of the ECO revision's plan by a reviewer who had
no part in it and read only the requirements and the plan. R29 was found
by our own scan-shift check on the ECO revision's database, and R30 by the
sign-off's mutation check. R31 came from a mutant of a review draw, and
R32 from a second reading of the ECO's claim against its bench. Rows R33
to R37 come from a review of the plan for release 1.1 (spare cells and a
metal-only ECO) by a reviewer who had no part in it, and rows R38 to R42
from a review of the plan for release 1.2 (the 850 MHz speed grade) in the
same way. Rows R43 to R45 come from a review of the plan for release 1.3
(software control of the walk-urgency rule) in the same way.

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
       ``reset_core``.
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
     - A credit counts only against a sent beat whose credit has not come
       back, so one that arrives while the block holds all 8 is ignored.
     - Bench run ``reset_core``.
   * - R11
     - A register frame addressed to the slice arrives while the core is
       in reset. The ring side waits for an acknowledge that never comes,
       and the ring stops.
     - medium
     - The core reset is synchronized into the ring domain, clears that
       side of the handshake, and the frame goes on with its done bit
       clear.
     - Bench run ``reset_core``.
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
     - Message and pipeline models. Bench runs ``lockstep``, ``limits``
       and ``full_ring`` (a full ring freed from its far banks first).
   * - R13
     - With 64 bearers at equal SN, enqueue holds one bank for 64 cycles.
       A free unit that stays on its bearer until no freed slot lies beyond
       an unfreed one waits on that bank, and enqueue measured 0.58 a cycle.
     - high
     - The free unit moves on when every slot left lies in a busy bank, and
       the ``freed`` mask keeps its progress for a later visit.
     - Bench run ``lockstep`` (enqueue and free rates over a window well
       past ring-fill time).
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
     - Bench runs ``registers`` and ``reset_core`` (``RPT_IGNORED``).
   * - R16
     - SN 3 is retransmitted. The F1-U termination returns its credit when
       the descriptor leaves its input buffer, the fence closes, and the
       free unit returns SN 3's buffer while the termination is still
       reading the payload, so another packet's data is sent. Holding the
       credit until the payload is read instead caps egress at 8 beats per
       payload read time.
     - high
     - New inputs ``egr_done`` and ``egr_done_bearer``. The sink reports
       each retransmission's payload as read, and the fence comes down on
       that done. Credits only pace the port, and the fence bounds the
       retransmissions of a bearer that await a done to 32.
     - Message model (settle on done, with the buffer held while its
       payload is read). Bench run ``payload_done``.
   * - R17
     - A status with SN 3 and SN 9 lost is sent as two beats with highest
       delivered SN 20. The first beat makes SN 0 to 20 delivered, so the
       second delivers nothing and its range is cut to nothing. SN 9 is
       never retransmitted, whatever the gap between the beats.
     - high
     - The interface settles how a status with several ranges is sent:
       one beat per range in ascending order, each but the last carrying
       the last SN of its own range as its highest delivered SN.
     - Bench run ``multi_range``, with the second beat 60 cycles after the
       first and with both beats at SN 20.
   * - R18
     - Bearer 5 retains SN 0 to 20 and SN 0 to 7 are being freed, with
       SN 4 waiting on ``free_ptr``. A repeated status reports SN 2 to 4
       lost again. A window that started at the head would accept the
       range and retransmit buffers that were already returned.
     - high
     - Already in the design: a range is cut to the SNs after the recorded
       highest delivered SN (R8), so SNs in a batch of frees are outside
       every later range, and pointers already read are returned when a
       fence opens (R9).
     - Bench run ``fence_batch``.
   * - R19
     - Bearer 5 has occupancy 20 and a beat delivers up to SN 109. Whether
       10 or 5 slots must be freed depends on the head, which the free unit
       could not see, and a head sent along with the queue entry would let
       a second beat free SN 104 to 109 twice.
     - high
     - Already in the design: each bearer's head slot and its freed-slot
       mask are flops, set by the first enqueue into an empty ring and
       moved only by the free unit. The report unit sends only counts of
       newly delivered SNs.
     - Bench run ``head_source``.
   * - R20
     - Payload reads take 100 to 400 cycles and a fifth of the beats report
       a loss. Bearer 24 gets a new range before the done of the last one
       arrives, so its fence stays open for about 1,950 cycles, its ring
       fills, and its next descriptor holds the in-order enqueue port for
       429 cycles. Egress fell to 0.963 and 0.930 on two of 16 seeds (bench
       run of the ``payload_done`` test on seeds 26 and 28).
     - medium
     - None in this revision. Frees below a bearer's first unsettled SN
       would need a settle bit per slot (2,048 flops), and taking enqueue
       out of order breaks the specified order of new traffic. The
       interface states the stall. With reads of 16 to 200 cycles, or with
       a tenth of the beats lossy, every seed kept egress at 1.000.
     - Bench run ``payload_done`` (seed 12 meets the rate; seeds 26 and 28
       show the stall); ``make r20-probe`` for points of the envelope (run
       record r20_envelope).
   * - R21
     - The physical patch moves every load of a request flop and of
       enqueue's ``write`` to its gated copy. If a requester's reload
       enable, E0's room check or the free unit's bank test read those
       flops, a denied E1 would be overwritten (bearer 5, SN 19 lost) or a
       walk would skip an SN and never settle its bearer.
     - high
     - Checked in the RTL: the request flops are read only by the
       arbiters and by each requester's record of its granted bank, which
       the patch feeds from the seen request. ``write`` is read only by
       E1's hold and the write's effects. Reload enables use
       ``request_valid`` and ``stage_valid``.
     - Sign-off ``equiv`` of the ECO's final netlist against the
       patched RTL's synthesis (``signoff/wishram_eco.toml``; run record
       eco_02).
   * - R22
     - The enqueue denial, formed at the banks, makes a round trip across
       the strip before E1's hold and the 300 flops that it enables.
     - high
     - The denial is formed beside E1 from the request flops and the
       urgent flags (``eco_enq_patch``), the same function without the
       trip.
     - Sign-off ``slack`` of the ECO revision, which times every path
       through the denial (run record eco_02).
   * - R23
     - The gate on the enqueue and free requests adds 40 to 60 ps, not one
       gate delay, to groups with 30 and 32 ps of slack.
     - medium
     - Gates placed at their loads (within 3 um). Measured: the routed
       patch missed setup by 300 ps, far worse than the row said. Fixed
       at the cause: urgent flags ``SDFHx4`` SLVT, patch gates SLVT, the
       12 hold buffers behind the gated requests removed, and 79
       threshold swaps on the failing cone (``eco/eco_fix.tcl``), 188
       cells of the 250. The path keeps no margin (0.0 ps in the flow).
     - Run record eco_02; sign-off ``slack`` and ``goals`` of the ECO
       revision.
   * - R24
     - A new flop on a gated clock leaf would stop counting while that
       clock is off.
     - medium
     - Each new flop joins the clock net of its engine's
       ``request_valid`` flop.
     - ``eco/eco_patch.tcl``.
   * - R25
     - The wait bound and the enqueue rate under contention were not
       stated. With single-SN ranges in enqueue's bank, three engines can
       take half of enqueue's cycles, and six could take all.
     - medium
     - Stated on the interface page (ECO revision). Each engine takes at
       most one enqueue cycle in four, so the bound holds only for fewer
       than four engines. ``WALK_ENGINES`` is 3.
     - ECO bench (``eco/bench.patch``): ``bank_contention`` asserts the
       wait bound (longest run 3 denials) and the first retransmission
       (11 cycles); ``enqueue_share`` asserts three descriptors in four
       with a walk of misses (0.8125); ``make check-eco-grants`` binds the
       grant check into every arbiter (12 of 12 runs). Only the walk's
       first read is contended in ``bank_contention``.
   * - R26
     - The two cell estimates of the plan disagree (150 and 100).
     - low
     - The first patch run counted 109 cells added, before any timing
       repair.
     - ECO run log, ``eco/eco_patch.tcl``.
   * - R27
     - The urgent term must use each walk's request bit for this bank,
       not its valid bit.
     - low
     - The arbiter reads the per-bank request bit.
     - ``eco/rtl.patch``.
   * - R28
     - A beat does not see an enqueue write held by a denial. The report
       section named only a full ring or a full egress buffer.
     - low
     - The interface page (ECO revision) names the denial as a held write.
     - ECO bench and model patch (``eco/bench.patch``), whose reference
       model holds a denied write; sign-off ``bench`` of the ECO
       revision.
   * - R29
     - The physical patch moved every non-scan load of a request flop to
       its gated copy, hold buffers on the flop's scan-out included, and
       then removed the hold buffers behind the gates: four scan paths
       passed a patch gate, and 207 flops fell off their chains. Found by
       our own scan-shift check on the signed-off ECO database; the
       sign-off run does not trace chains.
     - high
     - A buffer that leads only to scan inputs stays on the flop's own
       output, and a scan input left on a gated copy goes back to its
       flop (``eco/eco_patch.tcl``).
     - ``make check-own-eco`` on the routed and repaired ECO database:
       scan shift of 16 chains, 5,805 flops, none off (``make signoff``
       at commit fbe89ff, run records eco_02 and release_1_0).
   * - R30
     - Mutation left five mutants alive in the base: 20 (the free unit's
       delivered count), 92 and 99 (a bank arbiter's round-robin turn),
       103 (the retransmission FIFO's turn) and 21 (a comparison in the
       report unit). The interface did not specify what they change.
     - medium
     - The free unit's latency and rate, a lone walk's check rate and the
       round-robin bounds at a bank and at the FIFO writer are now in the
       interface; mutant 21 is proved equal to the RTL.
     - Bench runs ``free_latency``, ``walk_alone``, ``walk_rotation`` and
       ``bank_contention`` (sign-off ``mutants``: 29 of 30, control 20 of
       20); ``make check-mutant-equiv`` with ``make check-mutant-equiv-bad``
       (run record mutant_21). In the ECO revision control mutants 94 and
       101 (the arbiter's turn) survived ``walk_rotation``, since urgent
       walks are served in order of arrival there; the ECO bench's
       ``urgent_pointer`` run catches both (ECO record: control 20 of
       20). A review draw with seed 2 left ECO mutants 7 and 24 alive.
       Mutant 7 is proved equal to the RTL (``make check-mutant-equiv``);
       the ECO bench's ``urgent_pointer_turned`` catches mutant 24 (run
       record review_seed_2).
   * - R31
     - Where a bank's round-robin pointer, and the FIFO writer's, stand
       after a core reset was not specified. A pointer bit of engine 0
       held at 0 acts only before a bank's first walk grant, so it passed
       every test (ECO review draw with seed 2).
     - low
     - The interface now states that a core reset puts both pointers at
       engine 0 (Retransmission, after the round-robin bounds), as the
       frozen RTL does. No RTL change.
     - Bench run ``reset_arbiters`` in both revisions: three walks meet
       at every bank and at the FIFO writer after the power-on reset,
       after a core reset in mid-traffic with the pointers at engine 1,
       and with the first requests 18 cycles after the reset ends (the
       earliest that the ports allow). With the pointer bit of engine 0
       held at 0 in ``bank_arbiter`` it fails 24 cases, and in
       ``rtx_fifo`` 3 cases, in both revisions.
   * - R32
     - The ECO's claim is a bound on every wait of a walk, but
       ``bank_contention`` contended only the walk's first read.
     - medium
     - No design change. The bench contends every read.
     - Bench run ``contended_walk`` in both revisions: eight 8-SN walks of
       hits, one starting in each bank, with full-rate enqueue steered to
       the bank of the walk's next read all the way through. The ECO
       bench asserts at most 5 denials on every read and the first
       retransmission within 16 cycles (longest wait 3, first
       retransmission after 11 cycles). The base records 62 and 53
       without a bar. In the ECO a read that follows an urgent grant is
       never denied, because the enqueue write that the grant held goes
       to the bank just read, so about half of the reads can be
       contended. The bench checks that no two reads in a row go
       undenied.
   * - R33
     - A base margin or hook gates cannot close a metal-only patch of the
       released structure. Release 1.0.1's patch began at -118.9 ps on a
       path with 30 ps in the base and needed 69 threshold swaps to reach
       +1.2 ps; the urgent flags' 19-load output and the ``OA222`` stay in
       the cycle whatever the base carries.
     - high
     - Each bank's urgent term is a register set a cycle ahead, with one
       gate left before each request. The trial took the walk request
       flops, not their D inputs, and forms enqueue's denial beside E1
       (run record eco_03). The enqueue and free requests get hook gates
       in the base, since the added ``OR2`` cost 46 ps on paths to ``occ``.
     - Run record eco_03: first trial -111.5 ps, second trial -33.3 ps
       with the banks' registers at +213 ps or more. ECO bench with the
       grant check on the reworked patch: 12 of 12 runs, logs identical to
       release 1.0.1's. Equivalence of the metal-only revision against the
       reworked RTL: 6 of 6 items in the ECO's record run at 08e393a
       (run record eco_05), and again in release 1.1's ``make signoff``
       (run record release_1_1). Metal-only setup at SS +4.8 ps on base
       1.1, hold met (run record eco_05).
   * - R34
     - Placement estimates are too coarse for the trial. run_12 read a
       53-load net at 172 ps against 331 ps extracted, and release 1.0.1's
       patch was estimated at 20 to 30 ps and missed by 300 ps.
     - high
     - The trial patch is routed within the base's guides and timed from
       extracted parasitics at SS and FF.
     - Run record eco_03: both trials routed with no violation and timed
       from extraction (setup at SS, hold at FF).
   * - R35
     - Releasing the new base with the ECO revision left at 1.0.1 pairs a
       change with a base that no longer ships, and its ``[frozen]`` names
       hold buffers of the old base, which match nothing there.
     - medium
     - Both revisions of release 1.1 stand on the new base. After three
       missed metal-only attempts the ECO is built on the new base by the
       all-layer method and the metal-only figure stays listed.
     - Both revisions of release 1.1 on base 1.1, the ECO metal-only
       (run records eco_05 and release_1_1: one ``make signoff`` from an
       empty build).
   * - R36
     - A field fixed before global placement at release 1.0.1's positions
       can miss where timing-driven placement puts the arbitration cone,
       and the arbiter windows are density-sensitive.
     - medium
     - Spares are created after global placement at the centre of each
       group's loads there, legalized with the rest and fixed before the
       scan stitch. Spare gates are dont_touch, spare flops are not. With
       the whole field at the loads the windows reached 62 to 64%, and
       placing the other cells again around it moved the cone 25 um away,
       so one copy sits at the loads and one 22 um south.
     - ``make spare-report`` on the placed base (spares by master and
       region, window densities, field distances; run record place_11),
       and the floorplan check on the placed database in CI (``make
       ci``, 11 of 11 steps at 7a0851b).
   * - R37
     - The ECO router moves clock wires near the change, and neither
       ``[frozen]`` ``clock_tree`` nor the macro and grid check compares
       wires.
     - medium
     - Clock nets are held as special nets with their own shapes while the
       changed nets are routed (``eco/hold_clocks.tcl``), and the frozen
       check compares every clock net's wires and vias with the base.
     - ``make check-frozen``: on release 1.0.1's all-layer ECO it reports
       463 of 45,465 clock shapes changed on 9 of 552 nets. ``make
       check-frozen-bad`` rejects a copy with one clock segment moved.
       On the metal-only revision of release 1.1: 46,609 shapes on 562
       clock nets unchanged (run record eco_05). Holding them needs the
       stored pin access cleared first: ``make check-held-clock-route``
       routes beside held clock nets with it, and ``make
       check-held-clock-route-bad`` shows the router's crash without it
       (run record eco_04).
   * - R38
     - No room for the change at the grade. On base 1.1 the metal-only
       change took 12.0 ps from the enqueue 4 hook path, 25.1 ps from
       enqueue 6 (no spare repeater within reach) and 6.6 ps from free 1;
       a grade base with such a path at +10 ps leaves the change about
       15 ps short, and a metal-only change can swap, resize or move
       nothing.
     - high
     - The change is tried at 1.176 ns on a routed, extracted trial base
       before the base is fixed. The base's routed repair keeps every hook
       path at the trial's loss plus 5 ps (``flow/eco_reserve.txt``, read
       by ``flow/repair_fix.tcl``), and the field has a ``BUFx4f`` at each
       enqueue hook.
     - Run record trial_850: every hook path before and after the change
       on the trial base (losses 1.3 to 30.2 ps, the two largest where no
       repeater was in reach). The ECO revision's record run under
       ``wishram_eco_850`` (run record base_1_2) and its run with the
       release bars in the release run (run record release_1_2).
   * - R39
     - Port budgets scaled with the period would let ``free_ready`` pass
       at the grade while 18.4 ps short of the 690 ps that the buffer
       manager needs.
     - high
     - The grade keeps the specified 500, 560, 560 and 690 ps, so every
       port path loses the whole 74 ps.
     - The grade's locked limits hold the SDC to them (``sdc`` and
       ``slack`` of ``wishram_850``, run records base_1_2 and
       release_1_2); the port
       groups' slack at 1.176 ns in run record trial_850 (the free list's
       input the least, +34.1 ps on the routed trial).
   * - R40
     - One design data file cannot serve both grades: the bench and the
       power check take the period from it, and the SDC set 1,250 ps by
       hand.
     - medium
     - Each grade has its own design data (``make grade-source``, and the
       ECO's from ``make eco-source``), and the constraints take the period
       from ``CORE_PERIOD_PS``, which each configuration's modes set.
     - ``make lock`` (lock and design of all four configurations, in CI)
       and the record runs of all four configurations (``power``, ``ir``,
       ``sdc``; run record base_1_2, and again with the release bars in
       run record release_1_2).
   * - R41
     - Macro clock arrival as a lever would break the plan's clock-tree
       limit (every macro clock pin within 60 ps of the register mean at
       SS and 40 ps at FF), which the same database keeps at 800 MHz.
     - medium
     - The lever stays inside those limits, counting each macro's present
       offset. It was not needed: the bank arbitration loop keeps about
       100 ps at 1.176 ns.
     - ``make check-own`` skew and insertion figures on base 1.2 (run
       records base_1_2 and release_1_2).
   * - R42
     - The fallback cannot pass ``make signoff``: with the grade's misses
       listed, ``signoff run --release`` on ``wishram_850`` fails.
     - medium
     - ``make signoff`` takes the grade configurations' flags apart
       (``GRADE_SIGNOFF_FLAGS``): in the fallback they run without the
       release bars and end ``SIGNOFF OPEN`` with their misses pending.
     - The release run's exit status and its four verdicts (run record
       release_1_2: exit 0, all four ``SIGNOFF PASS`` with the release
       bars; the grade met, so the fallback was not needed, and
       ``make signoff`` with ``GRADE_SIGNOFF_FLAGS=`` has not been run).
   * - R43
     - The gate's position changes the function. Gated on an engine's next
       urgent flag, a walk that reached a count of 3 while ``URGENT_EN``
       was 0 never sets its flag once the bit is set (the flag sets only
       at a count of 2) and waits far past the bound of 5 denials. Gated
       on the flag's own input only, the banks' terms stay ungated, and at
       the bit's reset value a bank masks every request for a cycle, so
       the revision does not grant as the base.
     - high
     - The bit gates only each bank's urgent register input, and the
       engines' counts and flags run at both values. A walk whose flag is
       set is urgent from the second cycle after the write (Wishram-RTX
       interface, Software control of the rule), stated before the trial.
     - The ECO bench's ``urgent_held`` (walks held at a count of 3 while
       the bit is 0, then set, granted by the fourth cycle after the
       write) and ``urgent_off``; ``make check-eco-lockstep``, which
       compares every bank grant with the base RTL in each cycle until the
       bit is first set; ``equiv`` and ``rtl`` of ``wishram_eco`` against
       the RTL with both patches (run record release_1_3).
   * - R44
     - The bank grant check knows no bit. It expects a grant after three
       denials, so the bit-0 tests and every core reset (the bit is 0 until
       software sets it) fail the bench, ``make check-eco-grants`` and
       ``make signoff``.
     - medium
     - The check reads the bit from the register file and applies the
       specification's rule for a change: the base order while a bank's
       term is gated off, release 1.2's rule otherwise.
     - ``make check-eco-grants`` over every ECO run, the bit-0 and reset
       tests included; ``make check-eco-grants-ignore-bit``, its copy that
       ignores the bit, and ``make check-eco-grants-wiring-bad``, with
       every arbiter's bit input tied high, must fail (run record
       release_1_3).
   * - R45
     - The fallback cannot pass ``make signoff``. If the change missed
       timing, judging its database would fail setup, and judging release
       1.2's database with the new bench would fail its bit tests.
     - medium
     - No release 1.3 in the fallback. The change's RTL and bench are
       patches of their own after release 1.2's, which stay as they are,
       and in the fallback ``make signoff`` keeps building release 1.2's
       ECO revision while the change's database has a target of its own.
     - The trial met at both grades (run record urgent_trial), so the
       fallback was not needed and no target for it was written. The
       release run's exit status and four verdicts are in run record
       release_1_3.
