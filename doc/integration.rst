Integration notes
=================

These notes are for the chip team that places 32 Wishram-RTX slices. The
ports and registers are specified in Wishram-RTX interface, and the
internals in Wishram-RTX plan.

Outline and pins
----------------

A slice is a 326.16 x 81.54 um strip (run place_04). Its pins are placed so
that the slice sits between the PDCP engines to the north and the F1-U
termination to the south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North, over the central column
     - ``enq_*``, ``free_*``, ``clk`` and ``rst_n`` (these two at the centre)
   * - South
     - ``rpt_*`` over the central column, ``egr_*`` along the edge
   * - West
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``, ``test_mode``

Signal routing inside the slice uses M2 to M7. The slice's power grid has
an M8 and M9 mesh that stands for the chip's grid, and the static drop is
judged with supplies fed on M9 at bump sites 50 um apart. The chip's share
of the 3% drop budget must be agreed, because the drops of the levels add.

Timing budgets
--------------

Every port is timed against the mean clock arrival at the slice's
registers, with the outside budgets below, a ``BUFx4_ASAP7_75t_R`` driver
and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside budget
   * - Enqueue
     - 500 ps, both directions
   * - Report and egress
     - 560 ps, both directions
   * - Free list
     - 690 ps, both directions
   * - Register ring
     - 2.5 ns of the 5 ns ``ring_clk``
   * - Scan
     - Half of the clock period

``rst_n`` and ``ring_rst_n`` are asynchronous and enter two-flop
synchronizers. Each must be held low for at least 20 ns with both clocks
running. The two clocks are asynchronous to each other.

Egress and payload reads
------------------------

The F1-U termination returns ``egr_credit`` when a beat leaves its input
buffer, and raises ``egr_done`` with the bearer on ``egr_done_bearer`` once
it has read a retransmission's payload. The slice keeps that buffer until
the done arrives, so the termination must wire the done from the end of
its payload read, not from its descriptor queue. New traffic gets no done.
The done may come any time after the beat. A late done holds back only the
frees of its own bearer, but one that is late enough stalls the enqueue
port, as below.

While a retransmission's done is outstanding, its bearer's ring does not
drain. The ring must hold the bearer's normal occupancy and everything the
bearer enqueues until the done, so for a bearer that takes ``r``
descriptors a cycle the termination must return each done within

::

   L < (32 - rD) / r - h

cycles of the beat, with ``rD`` and ``h`` as derived in Wishram-RTX plan
(Payload-read envelope). With 64 evenly loaded bearers this is about 1,700
cycles (2.1 us at 800 MHz), and for a bearer that takes an eighth of the
port about 150 cycles (190 ns). These limits hold for steady traffic. One
bearer's descriptors arrive in bursts, so some rings fill below them, and a
design should stay well inside.

A bearer that gets a new lost range before the done of its last
retransmission keeps its ring held through both reads, so the reads must
also be short against the gap between one bearer's lost ranges. For
example, with 64 bearers and a fifth of the report beats lossy, reads of 16
to 200 cycles kept egress at 1.000 on all 64 bench seeds, while reads of
100 to 400 cycles took 9 of the 64 windows of 6,000 cycles below 0.99 (run
r20_envelope).

Outside this envelope nothing is lost. The held bearer's next descriptor
waits for a free slot, ``enq_ready`` falls, and every bearer behind it
waits too, because the port takes descriptors in order. New traffic stops
on egress, so egress falls with enqueue while retransmissions continue.
Both rates recover once the done arrives and the ring drains, and
``ENQ_FULL_STALLS`` counts the stalled cycles.

Register ring
-------------

The slices form one daisy chain on ``ring_clk``: connect ``ring_out`` and
``ring_out_valid`` of one slice to ``ring_in`` and ``ring_in_valid`` of the
next. A frame is addressed by hop count, so the slices need no strap, and
the controller sends one frame at a time. A slice adds 3 to 8 ``ring_clk``
cycles to a frame's trip (measured 3 when it passes a frame and 6 when it
executes one).

Scan
----

Each slice has 15 chains on ``clk`` and one on ``ring_clk``, from
``scan_in[n]`` to ``scan_out[n]``. In shift mode both clocks run at 10 ns,
``scan_en`` and ``test_mode`` are high, and ``test_mode`` opens every clock
gate.

Hand-off views
--------------

GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions are built by the
Makefile once the slice is routed and signed off. They are not built yet.
