Wishram-RTX plan
================

Wishram-RTX is one slice of the F1-U lost-packet retransmission manager in
the CU-UP processor. It keeps a copy of each downlink descriptor that it
forwards to the F1-U termination, retransmits the descriptors that a
delivery-status report calls lost, and returns buffer pointers to the
buffer manager once their packets are delivered. A slice serves 64 radio
bearers with a 32-deep ring each, and the chip carries 32 slices for 2,048
bearers. The block is one flat level, ``wishram``, built in ASAP7 at
800 MHz. With no partitions, the sign-off tool's own timing of the block
is its flat timing. What the ports and registers do is specified in Wishram-RTX
interface; this page explains how the block does it.

Data flow
---------

A descriptor enters at the enqueue port on the north edge. Enqueue writes it
into one of eight descriptor banks and passes it to egress as new traffic.
A delivery-status beat enters at the report port on the south edge. The
report unit compares it with the bearer's context, records the new highest
delivered SN, and hands any lost range to a walk engine. The walk engine
reads the range's descriptors back from the banks one per cycle and queues
the hits in the retransmit FIFO. Egress sends retransmissions ahead of new
traffic on the south edge. The free unit reads the pointers of delivered
descriptors from the banks and returns them on the north edge.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Enqueue
     - ``enq_unit``
     - Input skid buffer, room check, bank write, ``ctx_enq`` write, push to
       the egress new-traffic buffer
   * - Context state
     - ``ctx_state``
     - Per-bearer flops: occupancy, fence, delivered-valid bit, pending
       frees, head slot
   * - Report
     - ``rpt_unit``
     - Context read, window arithmetic, fence raise, ``ctx_dlv`` write,
       range dispatch
   * - Range queue
     - ``range_queue``
     - 64 ranges in two 32x46 lists (even and odd entries)
   * - Walk engines
     - ``walk_engine``
     - ``WALK_ENGINES`` copies, each reads one range in SN order
   * - Bank arbiters
     - ``bank_arbiter``
     - One per bank: grant, row select, macro drive
   * - Retransmit FIFO
     - ``rtx_fifo``
     - Round-robin merge of hits, 64-entry two-port macro, bearer tags in
       flops, output register with bypass
   * - Egress
     - ``egress``
     - New-traffic buffer, credit count, payload-done register
   * - Free unit
     - ``free_unit``
     - Bearer selection, eight-slot lookahead, pointer queue
   * - Register ring
     - ``ring_node``, ``reg_bridge``, ``reg_file``
     - Frame handling on ``ring_clk``, request and acknowledge crossing,
       ``CTRL``, ``SCRATCH`` and counters on ``clk``

Memories
--------

Every macro sits behind a wrapper module. The kit's views of these macros
are typical-only, so every figure that depends on their timing is an
estimate, and their paths carry a 10% derate.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Wrapper
     - Use
   * - ``fakeram_256x64``
     - 8
     - ``bank_ram``
     - Descriptor bank ``k`` holds the SNs with ``sn[2:0] = k``, at row
       ``{bearer, sn[4:3]}``
   * - ``fakeram_32x46``
     - 2
     - ``list_ram``
     - Range queue, even and odd entries. An entry is bearer (6), first SN
       (24) and count minus one (5), 35 bits.
   * - ``fakeregfile_64x64``
     - 1
     - ``rf_ram``
     - Retransmit FIFO descriptors
   * - ``fakeregfile_64x64``
     - 2
     - ``rf_ram``
     - ``ctx_enq`` (tail SN, written by enqueue, read by report) and
       ``ctx_dlv`` (highest delivered SN, written and read by report)

A read presents ``ce`` with the address in cycle n; the word is on the
wrapper's output in cycle n+1 only, 218 ps after the edge. No unit uses a
macro output in any other cycle. A two-port read of the word written at
the same edge returns the old word, so each read-modify-write of a context
macro carries a one-cycle bypass.

The macros are not cleared at reset. Occupancy, fences, the
delivered-valid bits and the free unit's progress are flops, so every ring
is empty after ``rst_n``, the head is derived from the tail and the
occupancy, and no stored word is read before it has been written again.

Context state
-------------

.. list-table:: Per-bearer flops (64 of each)
   :header-rows: 1

   * - State
     - Bits
     - Raised by
     - Lowered by
   * - ``occ``
     - 6
     - enqueue write (+1)
     - head advance (by the slots that ``head_slot`` moves past)
   * - ``fence``
     - 6
     - report commit (+count of the accepted range)
     - walk miss (-1 each), payload done of a retransmission (-1)
   * - ``dlv_valid``
     - 1
     - report commit with a delivery
     - enqueue write into an empty ring
   * - ``pend``
     - 6
     - report commit (+``dn``)
     - free grant (-1)
   * - ``head_slot``
     - 5
     - free grant of the head slot, and past every freed slot behind it
     - set to ``sn[4:0]`` by an enqueue write into an empty ring
   * - ``freed``
     - 8
     - free grant of a slot beyond the head (one bit per slot ahead)
     - head advance (the mask shifts with the head)

``occ`` counts the slots from the head to the tail, freed or not. A slot
freed out of order stays counted until the head passes it, because
enqueue writes the slot after the tail and would otherwise overwrite a
retained descriptor at the head. All updates of one cycle apply together, so up to ``WALK_ENGINES`` misses
and one payload done can lower one fence in one cycle. A done for a
bearer whose fence is already zero is dropped, so a stray done cannot
wrap the count. The fence never exceeds 32,
because a range is cut to the SNs that its beat newly delivers and every SN
is delivered once.

Enqueue
-------

``enq_ready`` comes from a flop and stays high while the two-entry input
skid buffer has room. Stage E0 holds the oldest descriptor and checks its
ring: there is room when ``occ[b]`` plus the write held in E1 for the same
bearer is below 32. Without room, E0 holds and counts a stall cycle. Stage
E1 is the bank request flop. It holds bearer, descriptor, bank one-hot and
row. In cycle E1 the bank arbiter writes the descriptor, ``ctx_enq[b]``
takes the SN, ``occ[b]`` rises, and the descriptor enters the egress
buffer, all at the end of E1. E1 holds its descriptor and drives no request
while the egress buffer is full. A descriptor accepted at the port in cycle
a is in E0 in cycle a+1 and in E1 in cycle a+2, when nothing stalls.

Report
------

.. list-table:: Report pipeline
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - R0
     - 0
     - Beat accepted at the port and registered
   * - R1
     - 1
     - ``ctx_enq`` and ``ctx_dlv`` read addresses driven
   * - R2
     - 2
     - Context words arrive. The tail takes the enqueue write of the last
       edge for the same bearer, and ``D`` takes the report commit of the
       last edge. Differences that do not depend on ``occ`` are formed and
       registered.
   * - R3
     - 3
     - Commit: again taking the last edge's enqueue write and report
       commit for the same bearer, ``occ`` and ``dlv_valid`` are read, the
       window, ``dn`` and the cut range are formed, and at the end of the
       cycle ``fence``, ``pend``, ``dlv_valid`` and ``ctx_dlv`` are written
       and the range goes to an idle walk engine (the lowest numbered) or
       to the range queue

So a beat sees exactly the enqueue writes that end in cycle 2 or before,
which without stalls are the descriptors accepted in the beat's cycle or
before, as the interface page states. The range goes straight to a walk
engine only while the range queue is empty. ``rpt_ready`` is a flop and
falls while the range queue holds 60 or more ranges, so the three beats in
flight always find room.

Bank access
-----------

Each requester holds its request in a flop: valid, bank one-hot, row and,
for enqueue, the write data. In the next cycle each bank's arbiter chooses
one request (enqueue first, then the free unit, then the walk engines from
a round-robin pointer that moves past each granted walk), drives the
macro's pins, and returns the grant in the same cycle. A denied requester
keeps its request. A requester reloads its request flop at the edge where
it is granted, so it can issue one read a cycle. It records the granted
bank, and in the next cycle registers that bank's word through an 8-to-1
select.

This is the one-cycle path of the design: requester flop, wire to the bank
(up to 165 um), arbitration, macro pins. The grant returns over the same
distance to the requester's next-state logic.

Walk engines
------------

A walk engine takes a range (bearer, first SN, count) and requests the
range's SNs in order, one per cycle while granted. Reads return to a
three-stage pipeline: request (cycle A), word registered (A+1), check
(A+2). The check compares the word's ``sn`` with the requested SN and
tests ``no_rtx``. A hit enters the engine's four-entry hit queue, with the
bearer. A miss lowers the fence. The engine issues a request only while its
hit queue and its reads in flight together hold fewer than four, so a full
FIFO stops it without loss. It takes a new range at the edge where its last
SN has been checked and it is idle.

Alone, an engine checks one descriptor a cycle. Its request, register and
check stages overlap, and with the FIFO empty each hit goes straight into
the FIFO's output register in the cycle of its check, so the hit queue
stays empty and the engine requests again in every cycle. A 32-SN range is
checked in 32 consecutive cycles, and its retransmissions leave one a cycle
from cycle 8 after the beat. The testbench measures this on eight ranges,
one starting in each bank, and requires 0.99 (``walk_alone_check_rate``
1.0000 in run ``test=latency,free_latency,walk_alone,bank_contention``,
seed 3).

Together the engines are held to the FIFO's one hit a cycle. In the
workload's loss phase every bearer loses its whole window of 32 sent SNs,
so 64 ranges and 2,048 checks, all of them hits. Three engines could check
three descriptors a cycle, so their hit queues fill and each engine issues
a read only after the FIFO has taken one of its hits. The engines together
then check one descriptor a cycle, and the FIFO's round robin gives each
engine a third, 0.333. Bank conflicts do not lower this. An engine needs a
bank only one cycle in three, and a read denied by another walk, the free
unit or enqueue delays it by a cycle or two while the hits already in its
queue keep the FIFO busy. The retransmit rate of that phase is 1.0, so the
FIFO never saw a gap. A range stays on the engine that took it, so the
shares move in steps of one range, 32 of the 2,048 checks (0.016). The 64
ranges split 22, 21 and 21, which gives 704, 672 and 672 checks in the
2,048 cycles of the phase: 0.344, 0.328 and 0.328 (``walk0_check_rate`` to
``walk2_check_rate`` in run ``test=workload``, seed 1). The testbench
requires every engine within 0.02 of 1/3, which covers the step of one
range, and no checks from an engine beyond ``WALK_ENGINES``.

Enqueue has fixed priority at every bank, so in the base revision a walk
whose bank enqueue keeps writing waits for as long as that lasts. The
testbench's ``bank_contention`` profile enqueues a descriptor every cycle
for the bank that one walk of a 32-SN range waits on. The walk's first
retransmission leaves 53 cycles after the beat instead of 8, its longest
run of denials is 62 cycles, and it checks 0.154 descriptors a cycle (run
``test=latency,free_latency,walk_alone,bank_contention``, seed 3). The
walk is not held for good in this profile for two reasons. The source runs
out of bearers whose next SN lies in the walk's bank, and each
retransmission takes an egress cycle from new traffic, so once the egress
buffer is full enqueue skips a write. Either gap lets the walk read. The
ECO revision bounds the wait.

Retransmit FIFO and egress
--------------------------

The FIFO writer takes one hit a cycle from the engines' hit queues in
round-robin order. Descriptors go to the 64-entry regfile and bearer tags
to flops. An output register in front holds the FIFO's head. While the FIFO
is empty a hit is written straight into that register (the bypass, counted
as a FIFO write). Egress holds one credit counter (8 after reset) and the
four-entry new-traffic buffer that enqueue pushes. In each cycle with a
credit it sends the FIFO head if there is one, else the oldest new
descriptor. A credit is registered at the port and only paces the port.

The fence of a retransmitted SN comes down on the sink's ``egr_done``,
not on its credit. The sink returns a credit when the descriptor leaves
its input buffer, and then still reads the payload from the buffer that
the descriptor points to. A fence lowered on the credit would let the free
unit return that buffer while it is being read, and a credit held back
until the payload is read would cap egress at 8 beats per payload read
time, far below one beat a cycle. ``egr_done`` and ``egr_done_bearer`` are
registered at the port and lower that bearer's fence a cycle later. The
done carries its bearer, so no queue of sent retransmissions is kept, and
the fence itself bounds the retransmissions of a bearer that await a done
to 32.

Payload-read envelope
~~~~~~~~~~~~~~~~~~~~~

Holding the fence until ``egr_done`` also holds the bearer's ring. While
the fence is open the free unit returns nothing of that bearer, so the ring
keeps what it held when the fence opened and takes every new descriptor on
top. A bearer that enqueues ``r`` descriptors a cycle fills its ring during
a lone range when

::

   F = r (D + L + h) >= 32

Here ``rD`` is the ring's normal occupancy, with ``D`` the time a
descriptor stays in its ring when no fence is open (from acceptance
through its delivery report to the free). ``L`` is the payload read, from
a retransmission's beat to its ``egr_done``. ``h`` is the rest of the hold,
which covers about 8 cycles from the commit to the first beat and from the
done to the fence, a cycle for each further hit of the range, and the free
unit's way back to the bearer once the fence closes. With 64 bearers and
enqueue at 0.87 a cycle, the bench measured ``rD`` at 1.6 slots and ``h``
at about 20 cycles. With enqueue near 1.0 they were 3 slots and 140 cycles
at 64 bearers, and 7 slots and 45 cycles at 8 bearers.

Put simply, the ring fills about ``(32 - rD) / r`` cycles after the fence
opens, and the port stalls whenever the ring is held longer than that. At
``r`` = 1/64 and ``rD`` = 3 that is about 1,850 cycles.

Once the ring is full, the bearer's next descriptor holds E0, and with it
the whole enqueue port, because descriptors are taken in order. Egress runs
out of new traffic and falls with enqueue, while retransmissions go on.
Nothing is lost, and both rates recover once the done arrives and the free
unit clears the ring.

A range that commits before the ring has drained keeps it held, so a run of
ranges, each within ``L + h`` of the one before, holds the ring for the
whole run. With ``a`` the rate at which the bearer's lost ranges are
accepted, the next range comes in time with probability
``p = 1 - exp(-a (L + h))``. The free part of the ring covers
``M = (32 - rD) / (r (L + h))`` read times, and a fill needs a run of about
``M`` ranges, so about ``p^M`` of the fences fill their ring.

Egress therefore keeps one beat a cycle, and enqueue every cycle that
retransmissions leave, while ``F`` stays below 32 for every bearer and
``p^M``, times the number of fences opened, stays well below one. Note
that one bearer's descriptors arrive in bursts and its report gaps vary,
so fills start before ``F`` reaches 32. At 64 bearers no lone range filled
its ring at ``F`` = 20, and 4% did at ``F`` = 28 (run r20_envelope).

.. list-table:: Operating points, with rD and h as measured on the bench
   :header-rows: 1

   * - Load
     - ``r``
     - ``L`` (cycles)
     - Lost ranges a bearer
     - ``F``
     - ``p^M``
     - Envelope
   * - 64 bearers, rare losses
     - 1/64
     - 400
     - 1 in 10,000 cycles
     - 11
     - 3e-5
     - inside
   * - 64 bearers, rare losses
     - 1/64
     - 1,000
     - 1 in 10,000 cycles
     - 21
     - 2e-2
     - outside, runs of two or three ranges fill
   * - 64 bearers, one lone range
     - 1/64
     - 1,730
     - one
     - 32
     - n/a
     - limit
   * - 64 bearers, a fifth of beats lossy
     - 1/73
     - 16 to 200
     - 1 in 560 cycles
     - 3
     - 1e-12
     - inside
   * - 64 bearers, a tenth of beats lossy
     - 1/68
     - 100 to 400
     - 1 in 1,070 cycles
     - 6
     - 1e-5
     - inside
   * - 64 bearers, a fifth of beats lossy
     - 1/73
     - 100 to 400
     - 1 in 560 cycles
     - 5
     - 4e-4
     - outside
   * - 8 bearers, rare losses
     - 1/8
     - 200
     - 1 in 2,600 cycles
     - 37
     - n/a
     - outside, lone ranges fill

In the recorded runs of these points (``payload_done`` and run
r20_envelope), the bench draws each lossy beat's range around the SNs that
the beat delivers, and the block cuts the range to those SNs. At 64
bearers and full rate a beat mostly delivers one SN, so a lossy beat
mostly loses one SN and its range holds one hit. A tenth of the lossy
beats have a range beyond the delivered SNs and lose none, and a tenth
have one longer than 32 SNs, which is ignored.

The last 64-bearer row is the load of the sustained part of the
``payload_done`` test. A bearer there needs a run of about 8 ranges to fill
its ring. With ``p`` at 0.38 that happens in about one fence in 2,500,
which is roughly once in 35,000 cycles of the slice.

Free unit
---------

The free unit serves one bearer at a time, chosen round-robin among the
bearers with ``pend`` above zero, a closed fence and ``CTRL.FREE_EN`` set.
It holds the next eight slots of that bearer from ``head_slot``, limited to
``pend``, and each cycle requests one slot not yet freed whose bank is not
used by the descriptors in E0 and E1, if there is one, else the oldest.
A descriptor that E0 holds for a full ring writes nothing, so its bank does
not count as used. Its bank is always that of its bearer's head slot, and
avoiding it left the free unit circling bearers whose only unfreed slot
was that head, with enqueue waiting on it. A
granted slot lowers ``pend`` and sets its bit in the bearer's ``freed``
mask. ``head_slot`` moves past the freed slots at the head, and ``occ``
falls by as many. The pointer is registered one cycle after the grant and
enters a four-entry output queue in front of ``free_ptr``. The unit issues
only while the queue and the reads in flight leave room.

The free unit selects a new slot only while the bearer's fence is closed.
A request already in its flop when the fence opens still completes. Its
slot was delivered before the range that opened the fence, so it cannot be
in that range. The unit moves to the next bearer when every slot left in
its window lies in a bank that enqueue is using, and the ``freed`` mask
keeps the slots freed out of order until a later visit fills the holes. In
the lockstep profile enqueue holds one bank for 64 cycles at a time, and a
unit that waited for the holes kept enqueue near 0.58 a cycle.

Fixed latency
-------------

.. list-table:: First retransmission of a beat, without contention
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Beat accepted and registered
   * - 1
     - ``ctx_enq`` and ``ctx_dlv`` read addresses
   * - 2
     - Context words, bypasses
   * - 3
     - Window, range cut, commit, range to an idle walk engine
   * - 4
     - Bank arbitration, row select, read launched
   * - 5
     - Descriptor registered at the walk engine
   * - 6
     - SN check, hit merged into the FIFO output register (bypass)
   * - 7
     - Egress selects the retransmission
   * - 8
     - ``egr_valid`` at the port

The required bound is 11 cycles, so three cycles are left for stages that
placement may call for.

Clocks and resets
-----------------

``clk`` is 1.25 ns and ``ring_clk`` 5 ns, asynchronous to each other.
Setup uncertainty is 38 ps and hold 10 ps on both, with a 5% OCV derate on
cells and nets. Timing is signed off at SS (0.63 V, 100 C) and FF, and read
at TT. The chip's faster part runs ``clk`` at 850 MHz (1.176 ns), and the
same layout is signed off at both speed grades (see The 850 MHz speed
grade below).

Each reset passes a two-flop synchronizer (``reset_sync``) in its own
domain and is applied synchronously, because the kit's scan flops have no
asynchronous reset. Each reset is also synchronized into the other domain,
where it clears that side of the register handshake. The 20 ns minimum
length is four ``ring_clk`` cycles, which covers the synchronizer into the
slower domain with a cycle to spare.

The register handshake is a toggle pair. The ring side holds address,
command and data stable and toggles its request. The core side sees the
toggle through ``sync_bit``, performs the access, holds the read data and
toggles its acknowledge back. The held words cross as qualified data.

Clock gates (``clock_gate``, an ``ICGx1_ASAP7_75t_L`` with ``SE`` on
``test_mode``) gate the counter bank and the FIFO's bearer tags.

The clock tree is rooted at the north-centre ``clk`` pin and built with
``BUFx12`` cells, its wires estimated on M5 and its trunk at double
spacing. The macros' clock pins are taken off the net before the tree is
built, so that the banks are clocked with the flops that talk to them
rather than on a macro tree of their own. After the tree, each macro
clock pin gets a ``BUFx12`` of its own beside the pin, driven from the
net that drives its nearest leaf buffer, so that it sits at the leaves'
depth. Run_12 hung the pins on the nearest leaf itself, and ten clock
pins missed the 60 ps slew limit at TT, at macros up to 36 um from the
leaf and at leaves with two macro pins. For the same reason, a register
more than 15 um from its leaf buffer moves to the nearest other leaf of
the tree, if that one is nearer. In run_09 the mean insertion delay at SS is 261 ps, the
skew over all registers 54 ps and over the port registers 13 ps. Banks 2
to 5 sit within 18 ps of the register mean, and banks 0, 1, 6 and 7 are 36
to 50 ps late, because channel 0-1 and the outer channels hold almost no
logic and their pins share a distant leaf.

``tests/clock_skew.tcl`` holds the routed tree to the limits below, one
corner a session. The port budgets are taken against the mean register
arrival, so the port registers must stay close to it. A macro's inputs need
about 50 ps of hold, and its read data leave late, so its clock must not
stray far from the registers that feed and read it. The insertion delay
limit keeps the tree near its plan, where OCV costs little.

.. list-table:: Clock tree limits of the routed block (ps)
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Skew over the port registers of each clock
     - 30
     - 20
   * - Macro clock pin against the mean register arrival
     - 60
     - 40
   * - Mean insertion delay of ``clk``
     - 350
     - 250

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_en`` and ``test_mode`` are high, and every port has half the period
outside. All flops are scanned in 15 chains on ``clk`` and one on
``ring_clk``. No chain ends on a synchronizer's first stage. The chains
are stitched by location after detailed placement (385 flops on each
``clk`` chain, 75 on the ``ring_clk`` chain). Each runs east along its
band and back west, so both ends lie near the west-edge pins. ASAP7's scan
flop has only an inverted output, so the data inverts at every flop of a
chain, and the scan shift check reads each chain's polarity from the
netlist. Every flop is rising-edge and every chain has one clock, so no
lockup latch is needed.

Size and walk engines
---------------------

The plan asked for four walk engines and accepts two to six, chosen so that
the placed design comes nearest 48,000 instances. We synthesized the RTL
with each count (runs ``synth_walk*`` and ``synth_03`` in the run table);
placement adds buffers and removes about 2.5% of the synthesized cells.

.. list-table:: Synthesized cells (RTL at commit b417efe, flow settings of run place_03)
   :header-rows: 1

   * - ``WALK_ENGINES``
     - Cells
     - Estimated placed
   * - 2
     - 46,970
     - 45,800
   * - 3
     - 49,520
     - 48,300
   * - 4
     - 53,191
     - 51,838 (placed, run place_03)

Three engines come nearest, so ``WALK_ENGINES`` is 3. Three engines still
check three descriptors a cycle against a FIFO that takes one, so the
retransmit rate is set by the FIFO and egress, not by the engines.

The ECO adds a 2-bit denial counter and an urgent flag to each engine, an
urgent term in front of enqueue at each bank arbiter, the enqueue grant
return, and the denial term in enqueue's existing hold. Counted from that
structure (not yet synthesized), it needs about 8 cells an engine, 2W + 4
an arbiter and 12 for enqueue, plus about 30% for buffering and repair.

.. list-table:: ECO estimate (cells, against the limit of 250)
   :header-rows: 1

   * - ``WALK_ENGINES``
     - Counters
     - Arbiters
     - Enqueue
     - With repair
   * - 2
     - 16
     - 64
     - 12
     - about 120
   * - 3
     - 24
     - 80
     - 12
     - about 150
   * - 4
     - 32
     - 96
     - 12
     - about 180
   * - 6
     - 48
     - 128
     - 12
     - about 245

Floorplan
---------

The block is a 4:1 strip between the PDCP engines (north) and the F1-U
termination (south). The core is sized from the first synthesis at 50%
utilization (cells and macros over the core area). The macro row holds banks
0 to 3 west of centre and 4 to 7 east, in facing pairs whose pin edges share
a channel of at least 14 um, where each bank's arbiter and read path sit.
The central column holds ``ctx_enq``, ``ctx_dlv``, the FIFO and both range
lists, with the walk engines, report pipeline and context state around
them. The register ring sits at the west end beside its pins, and the
egress buffers and port stages spread along their edges. The column is
sized so that no region starts above 60% placement density.

Signals cross the macro row on M5 to M7, because the banks' pins are on M4
and M1 to M4 are blocked over them. The power grid has M1 and M2 rails, M5
straps over and between the macros, M6 and M7 straps, and an M8 and M9 mesh
that stands for the chip's grid.

.. list-table:: Power grid straps (each pitch holds one VDD and one VSS strap)
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M5
     - 0.12
     - 2.16
   * - M6
     - 0.288
     - 4.32
   * - M7
     - 0.544
     - 10.88
   * - M8, M9
     - 1.6
     - 5.6

From M5 up every layer of the kit has about 0.35 to 0.45 ohm a square, so
no layer of the mesh is much stronger than the one below it, and the
straps are dense on all of them. At the 69 mW of the workload the block
draws about 2.6 W/mm2. A small macro such as a range list (6.1 um wide)
gets its M4 supply pins from the M5 straps that cross it, so M5 runs at
2.16 um and every macro has at least two straps of each net. M8 and M9
stay below the deck's 2 um maximum width and take more straps instead.
Sign-off feeds each rail at bumps 50 um apart in two rows 50 um apart,
with VDD and VSS staggered by 25 um (13 bumps a rail). Each bump is one
point on the nearest M9 strap of its net. The points are written by
``flow/bump_sources.tcl`` into ``signoff/wishram_bumps.toml``.

The first synthesis gave 6,385 um2 of cells (each flop counted at its
scan twin's area) and 6,456 um2 of macros. At 50% that is 25,680 um2 of
core, which in a 4:1 strip with whole rows of 0.27 um and a 1.08 um margin
gives a core of 324.00 x 79.38 um in a die of 326.16 x 81.54 um
(26,595 um2). The three-engine RTL fills 49.9% of that core.

The RTL is frozen at commit aac2505, and the outline with it: a die of
326.16 x 81.54 um (``die_area_um2`` = 26,595). Any later RTL change needs a
reason from a report, a review or a failing test.

The banks are 16.72 x 42.0 um, so the macro row takes 42 um of the 79 um
height and leaves bands of about 18 um north and south. Eight banks and
four 16 um channels take 198 um, and the central column 100 um, which
leaves the two ends for the register ring (west) and the outer port
stages.

.. list-table:: Placement density at the start (run place_04)
   :header-rows: 1

   * - Region
     - Density
   * - Central column
     - 50.4%
   * - North band, west and east
     - 24.0% and 42.9%
   * - South band, west and east
     - 48.2% and 34.8%
   * - Bank channels 0-1, 2-3, 4-5, 6-7
     - 1.8%, 49.3%, 47.5%, 21.0%
   * - West and east ends
     - 6.1% and 2.2%
   * - 20 x 20 um around each arbiter's flops
     - 51.1% to 52.3%
   * - 20 x 20 um around the enqueue write stage
     - 51.6%

The placer put the arbiters' round-robin flops beside the walk engines,
east of the column, rather than in the bank channels, because the
arbitration logic is combinational between requester flops and macro
pins and the walk engines hold most of its fan-in.

Flow
----

The flow is OpenROAD-flow-scripts with our own hooks, one stage at a time
from the saved database of the one before (``make synth floorplan place
cts grt route repair final gds``). ``make base`` runs them through
``flow/stage.sh``, which skips a stage whose inputs are unchanged. A
stage's key is a hash of the files it reads, its recipe, the shared make
settings, the tool versions and the key of the stage before, so a change
of content, never of a date, rebuilds it and everything after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Our scripts
   * - Synthesis
     - ``flow/config.mk`` (slow corner, no adder map, LVT, RVT and SLVT)
   * - Floorplan
     - ``flow/scan_replace.tcl``, ``flow/floorplan.tcl``, ``flow/pdn.tcl``
   * - Placement
     - ``flow/spare_field.tcl`` and ``flow/spares.tcl`` after global
       placement, ``flow/scan_stitch.tcl`` after detailed placement
   * - Clock tree
     - ``flow/cts_setup.tcl``, ``flow/cts_finish.tcl``
   * - Route
     - detailed routing and fill
   * - Repair
     - ``flow/repair_extract.tcl``, ``flow/repair_buffer.tcl`` and
       ``flow/repair_fix.tcl`` on the filled database, with
       ``flow/eco_reserve.txt``
   * - Final
     - ``flow/final_setup.tcl``

The routed block has a repair stage in three sessions (``make repair``,
which runs ``make route-repair``). It belongs to the base flow and is named apart from the
ECO revision below. ``flow/repair_extract.tcl`` extracts the filled
database. ``flow/repair_buffer.tcl``
reads those parasitics at both corners and buffers the far loads of each
signal net whose slew at a load pin comes within 10% of the limit. It
legalizes only the new buffers, takes the wires off the changed nets
alone and clears the other nets' guides, so that the detailed router
routes just those nets, and it stops on any router or antenna violation
left. The global-route estimate that the flow repairs against reads the
slew of long many-load nets low, which is why this stage exists: run_12's
53-load bearer select read 172 ps on the placement estimate and 331 ps
extracted at FF. ``flow/repair_fix.tcl`` then extracts again and repairs
setup by swapping the cells of each failing path to SLVT, which keeps
every pin where it was, so the routing stands; it stops if anything else
changed. A cell with under ``REPAIR_HOLD_MARGIN`` (5 ps) of hold at its
output keeps its flavour. The same stage keeps the setup slack that
``flow/eco_reserve.txt`` lists on each path through a hook gate: the
metal-only change's loss there on a trial base, plus 5 ps (run record
trial_850). The routed sessions read the parasitics before the
constraints and again after them, so that the port budgets count from the
register that sign-off picks near the mean clock arrival; read the other
way round, the flow's hold on the scan inputs read 9.2 ps above
sign-off's (run record margin_1_1). When the slew stage's router stops
on a pin without access (DRT-1231) on a net it was not given, ``make
repair-buffer`` starts again with that pin's net routed too. Extraction drops the router's patches from the wires in memory,
so no database is written from a session that extracted: the buffer stage
reads a SPEF file, and the swap stage applies its swaps to a fresh copy
of its input.

The 850 MHz speed grade
-----------------------

Each revision is laid out once and signed off at both grades: under
``wishram`` and ``wishram_eco`` at 1.25 ns, and under ``wishram_850``
and ``wishram_eco_850`` at 1.176 ns. The grade keeps the uncertainty (38 ps
setup, 10 ps hold), the port budgets (500 ps enqueue, 560 ps report and
egress, 690 ps free list; 2.5 ns on the ring) and ``ring_clk``, since the
neighbours' wires and logic do not get faster with our clock. Every port
path therefore loses the whole 74 ps. Macro power for the static drop
scales with the clock, to 2.125 mW a bank and 0.6375 mW for each other
macro. Every other target is the base's.

The constraints take the core period from ``CORE_PERIOD_PS``, which each
configuration's modes set (1250 or 1176), so one pair of SDC files serves
both grades. Each grade has its own design data, because the bench takes
its clock period from there and the power check compares it with the
SDC's: ``design.json`` at 1.25 ns, and ``build/grade/design.json`` at
1.176 ns, which ``make grade-source`` writes from it
(``flow/grade_design.py``). The ECO's pair comes from ``make eco-source``.

The flow builds and repairs at 1.176 ns (``FLOW_PERIOD_PS``), so the
faster grade sets every repair and the slower one passes with 74 ps more.
Run record trial_850 shows why that is enough. Release 1.1's database,
repaired against 1.25 ns, missed 1.176 ns by 68.9 ps on 558 endpoints,
481 of them in the context loop and the rest in the free unit's bank
decode, the report unit and the free list's input. The same flow aimed at
1.176 ns ended at +4.0 ps with the same netlist and SLVT share. The
placed repairs keep 35 ps of setup, because the detailed route took 22 ps
from the global-route estimate there. The bank arbitration loop keeps
about 100 ps at the grade, so the bank clock arrival and the loop's wires
are left as they are.

ECO revision
------------

The ECO revision removes walk starvation at the banks (see the interface
page, ECO revision). It is built from the base's routed database and never
replaces it, so the base's RTL and scripts stay as they are and ``make
base`` still rebuilds that database. Since release 1.1 the change is
metal-only: it rewires spare cells that the base carries, so it needs no
new base layers. Release 1.0.1 made the same change with new cells and
threshold swaps, and stays buildable at its commit.

RTL change
~~~~~~~~~~

The change is a patch in ``eco/`` that make applies to a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``walk_engine``
     - A 2-bit denial counter and an urgent flag. A cycle with the request
       flop set and no grant counts, up to 3. The flag sets when the third
       denial is counted. A grant or reset clears both. The flag and its
       next value are ports of their own.
   * - ``bank_arbiter``
     - A register ``urgent_n`` holds the bank's urgent term, inverted. Its
       next value is formed from the walk request flops of this bank and
       the engines' next urgent flags, so in every later cycle ``urgent =
       |(walk_request & walk_urgent)``. When it is set the base logic sees
       enqueue and the free unit as idle and only the urgent walks as
       requesting, so it grants the first urgent walk from the round-robin
       pointer. An enqueue grant goes back to enqueue.
   * - ``enq_unit``
     - The write of E1 takes effect only when its bank grants it. A denied
       write keeps E1 full, which holds E0 and the input buffer exactly as
       a full egress buffer does.

The bank's term is registered because the path through it is the one
that the all-layer patch of release 1.0.1 could not close without
swapping base cells. There the urgent flags each drove 19 loads and three
gates stood before the enqueue and free requests, so the routed patch
started at -118.9 ps on a path with 30 ps in the base, and 69 threshold
swaps reached +1.2 ps. A metal-only change can swap, resize or move
nothing. With the register, each enqueue and free request has one
``OR2`` after it and each walk request one ``AO21``.

The register takes the walk request flops rather than their next values.
An engine whose next urgent flag is set is not granted in the current
cycle (a grant clears the flag), so its next request is the one that it
holds. The trial below first used the request flops' D inputs, which end
the engines' deepest cone, and missed setup by 53.3 ps at the banks.
Enqueue's denial is formed beside E1 from enqueue's request flops and the
banks' registers, since enqueue's next request changes every cycle and its
cone had only 54 ps to spare in the base. The ECO bench with the bank grant
check gives logs identical to release 1.0.1's patch in all 12 runs.

.. list-table:: Patch cells, mapped by ``eco/map_patch.sh``
   :header-rows: 1

   * - Part
     - Cells
   * - Gated requests, each of 8 banks
     - 5 (three ``AO21``, and two ``OR2`` that are hook gates of the base
       in the metal-only change)
   * - Next urgent term and its register, each of 8 banks
     - 2 (``OA222``, ``SDFHx4``)
   * - Enqueue denial and gated ``write``
     - 13 (eight inverters and five gates)
   * - Next count and flag, each of 3 engines
     - 10
   * - Count and flag flops, each of 3 engines
     - 3
   * - Total
     - 108, of them 17 flops

Spare cells
~~~~~~~~~~~

The base carries spare cells for metal-only changes (``flow/spare_field.tcl``
and ``flow/spares.tcl``, after global placement). A field of twice the
patch's cells by master sits at the centre of the loads that each group of
patch gates takes over, on the base's own placement: one group for each
bank, one for enqueue's write and one for each engine. Over the rest of the
rows, 37 clusters hold two scan flops, two each of ``NAND2``, ``NOR2`` and
inverters, and one each of ``AOI22``, ``OAI22``, a buffer and ``XOR2``
(the kit has no ``MUX2``), about 1% of the placed instances.

Every spare is SLVT, since a metal-only change cannot swap it later. Each
input is tied to a tie-low cell in its cluster and every output stays
open. Spare gates and tie cells are dont_touch, so that repair leaves them
alone. Spare flops are not, because the tree builder stops at a dont_touch
flop. They sit on the ungated ``clk`` net and the scan chains run through
them with D tied low, so a change rewires only D and Q.

The field is split. One copy of each group sits at the centre of its
loads, and the second copy 22 um to the south. With both copies at the
loads the 20 um windows of the floorplan check around the arbiters reached
62 to 64%, over their 60%. Placing the other cells again around a fixed
field kept the windows under 60% but moved the arbitration cone 25 um
away from the field (median distance from a patch gate's point to its
spare in a netlist-only run of the change). Detailed placement legalizes
the spares with the rest, and they are fixed before the scan stitch.

The enqueue and free requests get hook gates instead of spares
(``flow/hook_gates.tcl``, before global placement). Each is an ``OR2``
behind the request flop with its second input tied low, so it passes the
request unchanged and the base is timed and repaired with it in place. The
change ties that input to the bank's urgent term. In the trial, where the
change added those ``OR2`` gates, the paths from enqueue's request flops
to ``occ`` missed setup by 33.3 ps, so the base must carry them. The paths from
the walk request flops had 176 ps in run_13's base, and their ``AO21``
gates are spares.

Metal-only patch
~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``eco/eco_patch.tcl`` changes the
routed database by hand and the sign-off equivalence check proves the
result against the resynthesized patched RTL. Each request flop of
enqueue, of the free unit and of the walk engines gets a gated copy, and
every load of the flop moves to it. The other readers of a request (each
requester's record of its granted bank) read it only in a granted cycle,
in which the gated request equals the request. Enqueue's ``write`` flop
gets a gated copy in the same way.

With ``ECO_METAL_ONLY=1`` every patch cell is the free spare of its master
nearest to the centre of its loads. Its inputs leave the tie net for the
patch's nets, and a spare flop keeps its clock, scan enable and chain, so
only D and the loads of its output change. The hold buffers behind the
patch gates (21 on base 1.1) are taken out of function in place, with
their inputs tied to the nearest tie net, since each patch gate adds more
delay on those paths than its buffer did. No cell is added, removed,
resized or moved, and the fill stays.

A patch input is taken where its net already runs. The engines' reset is
the buffered copy of ``core_rst`` whose pins pass nearest to the engine,
not the root at the reset synchroniser 160 um away. An enqueue request,
which the enqueue field needs 22 um west of the request flops, is taken
behind the buffer that the base hangs on the flop's output, so the weak
``SDFHx1`` output keeps its base load; where that buffer also drives the
hook gate, a spare repeater within 10 um (a ``BUFx4f``, or two ``INVx4``)
carries the request on. Run record eco_05 gives the cost of each step:
-34.5 ps with the flop output wired to the field, -2.3 ps behind the
buffers, +4.8 ps with the repeaters.

The router moves unchanged wires near the nets that it routes, clock
trunks too. So every clock net is held as a special net, with its routed
shapes as special wires, while the changed nets are routed
(``eco/hold_clocks.tcl``), and its own wire is put back afterwards. The
project's frozen check then compares every clock net's wires and vias with
the base. In the first run of the change the router crashed while it wrote
pin access points back with the clock nets held in this way (run record
eco_04). The cause is the pin access that the routed database keeps: the
router's write-back meets pins whose stored access it did not compute.
So the stored access of every instance and master pin is cleared before
the route (``reset_pin_access``), which leaves the database as a DEF
would, and the router computes it afresh; ``make check-held-clock-route``
and its ``-bad`` case show both sides on a small routed design. With it
the change routed with no violation and every clock wire in place (run
record eco_05).

Trial
~~~~~

``make eco-trial`` runs the patch with new cells in free sites at the
centre of their loads on a copy of a routed base, routes the changed nets
within the base's guides and times the result from extracted parasitics
(``eco/trial_report.tcl``). It ran on release 1.0.1's base (run record
eco_03) and set the spare mix above.
