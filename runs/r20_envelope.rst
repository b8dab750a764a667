Egress under slow payload reads
===============================

Review row R20 showed egress at 0.963 and 0.930 on two seeds of the
``payload_done`` test, with payload reads of 100 to 400 cycles and a fifth
of the report beats lossy. This run maps where such stalls start, on the
base revision (tree of commit 55fb906, RTL of aac2505), and checks the
envelope that Wishram-RTX plan (Payload-read envelope) derives. No RTL was
changed.

Bench and commands
------------------

The committed bench reads only ``+test``, ``+seed``, ``+period_ns`` and
``+trace_bearer``, so we ran a copy of the tree whose
``test_payload_done`` also reads four load plusargs just before its
sustained part. ``+done_min`` and ``+done_max`` set the payload read in
cycles, ``+loss_pct`` the share of lossy report beats, and ``+enq_bearers``
sends all new traffic to bearers 0 to n-1. The copy also logs each fence
episode from the reference model. An episode starts when the fence opens
and ends once the fence is closed and every SN delivered before the close
has been returned. The log gives its length, the number of ranges that
raised the fence, and the ring occupancy (oldest unreturned SN to newest
accepted SN, called retained in the log) at the start and at its peak. A
peak above 32 means that a descriptor waited for a full ring. Neither
change is in the committed bench; both are in ``tests/r20_probe.patch``.
Without the plusargs the copy gave the committed bench's figures on seeds
12, 26 and 28.

The bench was built with Verilator 5.046 from the RTL files of
``design.json``, the macro models in ``model/macros`` and a behavioural
model of the kit's ``ICGx1`` clock gate. Each run measures the 6,000 cycles
that follow 1,000 cycles of warm-up, with the test's own settings for the
rest (credits back after 4 cycles, a report beat offered every cycle, 30%
of the beats delivering part of the window). The 704 runs took about seven
minutes, two at a time.

.. code-block:: text

   verilator --timing --cc --main --exe --top-module wishram_tb -o bench <RTL> <macro models> model/wishram_ref.sv tb/wishram_tb.sv
   bench +test=full_ring,fence_batch,payload_done,multi_range,head_source +seed=S
   bench +test=payload_done +seed=S +done_min=A +done_max=B +loss_pct=P +enq_bearers=K

The second line runs the test list of the sign-off bench (seeds 13 to 28),
and the third the other points, on seeds 1 to 16, or 1 to 64 where stated.
Loads without ``+enq_bearers`` use all 64 bearers.

R20 again
---------

In the sign-off test list, seeds 26 and 28 stalled (egress 0.9627 and
0.9300, a descriptor waited for a full ring in 232 and 429 cycles), and the
other 14 seeds kept 1.000, as R20 states. The episode log names the held
bearer of each:

.. code-block:: text

   seed 28: PROBE period bearer 24 from 17524, 1989 cycles, 12 raises, 33 enqueued, retained 2 at open, peak 33
   seed 26: PROBE period bearer 42 from 14873, 2843 cycles, 12 raises, 43 enqueued, retained 1 at open, peak 33

In both, twelve ranges came one after the other, each before the ring had
drained, and held the ring for 2,000 to 2,800 cycles. At 1/73 of a
descriptor a cycle the free 30 slots last about 2,200 cycles, and the two
bearers also took their descriptors faster than the mean (33 in 1,989
cycles and 43 in 2,843).

Random reads at 64 bearers
--------------------------

The estimate is ``p^M`` times the fences of the point, with ``a``, ``r``
and ``rD`` measured in its own runs and ``h`` = 20 cycles. The mean
lone-range hold less the mean read came to between 3 and 50 cycles at
these points, and the estimate is sensitive to it. With ``h`` = 50, the
value at 10% lossy beats, the estimate of the 64-seed 10% point rises from
0.2 to 1.2 fills. ``F`` stays between 3 and 9 at every point here, so
only runs of ranges can fill a ring, and every fill in this table came from
a run of ranges.

.. list-table::
   :header-rows: 1

   * - Reads (cycles)
     - Lossy beats
     - Seeds
     - Fences
     - Fills, estimated
     - Fills, measured
     - Windows stalled
     - Egress, lowest and mean
     - Enqueue, mean
   * - 100 to 400
     - 20%
     - 13 to 28, sign-off list
     - 6,883
     - 2.5
     - 2
     - 2
     - 0.9300, 0.9933
     - 0.870
   * - 100 to 400
     - 20%
     - 1 to 64
     - 27,518
     - 10.4
     - 10
     - 10
     - 0.9573, 0.9961
     - 0.874
   * - 16 to 200
     - 20%
     - 13 to 28, sign-off list
     - 8,914
     - 0.0
     - 0
     - 0
     - 1.0000, 1.0000
     - 0.876
   * - 16 to 200
     - 20%
     - 1 to 64
     - 35,116
     - 0.0
     - 0
     - 0
     - 1.0000, 1.0000
     - 0.878
   * - 100 to 400
     - 10%
     - 13 to 28, sign-off list
     - 4,595
     - 0.06
     - 0
     - 0
     - 1.0000, 1.0000
     - 0.934
   * - 100 to 400
     - 10%
     - 1 to 64
     - 18,169
     - 0.2
     - 0
     - 0
     - 1.0000, 1.0000
     - 0.936
   * - 100 to 400
     - 30%
     - 1 to 16
     - 8,068
     - 17.7
     - 3
     - 3
     - 0.9642, 0.9960
     - 0.822
   * - 16 to 200
     - 40%
     - 1 to 16
     - 13,566
     - 0.0
     - 0
     - 0
     - 1.0000, 1.0000
     - 0.779
   * - 200 to 800
     - 20%
     - 1 to 16
     - 4,515
     - 320
     - 58
     - 16
     - 0.7188, 0.8102
     - 0.710

At 100 to 400 cycles and 20%, 9 of the 64 windows fell below 0.99, and one
stalled window (seed 34) still read 0.9937. Enqueue stays below 1.0 at
every point, because retransmissions take their share of the egress beats
(0.12 a cycle at 20%).

Fixed reads
-----------

These points use 1% lossy beats, so that most fences hold a lone range, and
one fixed read time. ``F`` is the plan's lone-range fill with ``rD`` from
the point's runs and ``h`` from its 50-cycle runs (43 cycles at 8 bearers,
54 at 16, 138 at 64). Fills are given for lone ranges and for runs of
ranges. The loss-free rows have no fences at all.

.. list-table::
   :header-rows: 1

   * - Bearers
     - Read (cycles)
     - ``F``
     - Fills, estimated
     - Fences
     - Fills, lone and runs
     - Windows stalled
     - Egress, lowest and mean
   * - 4
     - no losses
     -
     -
     - 0
     -
     - 16
     - 0.9637, 0.9790
   * - 8
     - no losses
     -
     -
     - 0
     -
     - 2
     - 0.9982, 0.9998
   * - 16, 64
     - no losses
     -
     -
     - 0
     -
     - 0
     - 1.0000, 1.0000
   * - 8
     - 50
     - 18.6
     - 0.2
     - 299
     - 7, 0
     - 6
     - 0.9962, 0.9994
   * - 8
     - 100
     - 25.2
     - 5.1
     - 290
     - 31, 3
     - 15
     - 0.9758, 0.9914
   * - 8
     - 150
     - 31.1
     - 20
     - 296
     - 63, 11
     - 16
     - 0.9480, 0.9642
   * - 8
     - 200
     - 37.0
     - outside
     - 279
     - 106, 17
     - 16
     - 0.8598, 0.9212
   * - 8
     - 300
     - 48.2
     - outside
     - 250
     - 152, 24
     - 16
     - 0.6765, 0.8083
   * - 16
     - 50
     - 11.1
     - 0.0
     - 406
     - 0, 0
     - 0
     - 1.0000, 1.0000
   * - 16
     - 150
     - 17.6
     - 0.7
     - 399
     - 0, 1
     - 1
     - 0.9952, 0.9997
   * - 16
     - 250
     - 23.4
     - 10.7
     - 417
     - 4, 14
     - 12
     - 0.9555, 0.9846
   * - 16
     - 350
     - 29.6
     - 33
     - 399
     - 47, 22
     - 16
     - 0.8900, 0.9471
   * - 16
     - 430
     - 34.0
     - outside
     - 362
     - 91, 35
     - 16
     - 0.8123, 0.8728
   * - 16
     - 600
     - 44.1
     - outside
     - 333
     - 120, 29
     - 16
     - 0.6370, 0.7379
   * - 64
     - 50
     - 6.0
     - 0.0
     - 580
     - 0, 0
     - 0
     - 1.0000, 1.0000
   * - 64
     - 400
     - 11.3
     - 0.02
     - 608
     - 0, 0
     - 0
     - 1.0000, 1.0000
   * - 64
     - 600
     - 14.5
     - 0.7
     - 610
     - 0, 2
     - 2
     - 0.9613, 0.9966
   * - 64
     - 800
     - 17.5
     - 5.0
     - 628
     - 1, 4
     - 5
     - 0.9188, 0.9916
   * - 64
     - 1,000
     - 20.5
     - 14.5
     - 618
     - 0, 16
     - 12
     - 0.8670, 0.9661
   * - 64
     - 1,500
     - 27.6
     - 47
     - 530
     - 19, 32
     - 16
     - 0.6357, 0.7946
   * - 64
     - 1,900
     - 33.6
     - outside
     - 466
     - 48, 27
     - 16
     - 0.5983, 0.7236
   * - 64
     - 2,700
     - 46.0
     - outside
     - 392
     - 48, 18
     - 16
     - 0.4088, 0.5431

The points at 8 bearers and 250 cycles, 16 bearers and 520 cycles, and 64
bearers and 2,300 cycles were also run and fall between their neighbours.
At 64 bearers and 1,000 cycles the 16 fills came from runs of two ranges
(11) and three (5).

Formula against the bench
-------------------------

Every point with ``F`` at 32 or more (8 bearers from 200 cycles, 16 from
430, 64 from 1,900) stalled in all 16 windows, as the plan says. Fewer
lone ranges filled than ``F`` suggests (41% to 67% of them at 8 bearers,
28% to 40% at 16 and 12% to 14% at 64), because a stall slows every
bearer's enqueue and so lowers ``r`` for the next fence.

At 16 and 64 bearers, where the estimate is below one fill, no ring
filled, apart from one fill at 16 bearers and 150 cycles (0.7 estimated)
and two at 64 bearers and 600 cycles (0.7 estimated), which is within the
count. The points between agree within about a factor of two (10 against
10.4, 2 against 2.5, 5 against 5.0, 16 against 14.5, 51 against 47, 18
against 10.7, 69 against 33).

The estimate is low at 8 bearers, by 4 to 30 times. The loss-free runs
show why. At 8 bearers the report lag alone filled rings in 2 windows of
16, and at 4 bearers in all of them. The bench offers each report beat to
a random bearer, so one bearer's report gap, and with it ``D``, has a long
tail that the mean ``rD`` does not cover. One window at 8 bearers and 100
cycles (seed 15) stalled for 2 cycles with no fence episode that filled.

The estimate is high at 30% lossy beats (17.7 against 3) and at reads of
200 to 800 cycles (320 against 58). At 200 to 800 cycles the port is
stalled much of the time, which slows every bearer. The 30% point was not
diagnosed.

What failed or was not checked
------------------------------

Every run with no or 1% lossy beats fails the test's check that at least
0.01 retransmissions leave a cycle (they read 0 to 0.007), and every window
below 0.99 egress fails the rate check. These are the figures above, not
faults of the block. The scoreboard reported no error in any of the 704
runs, and every run drained with each descriptor sent and each pointer
returned, so nothing was lost in any stall.

Only the report pattern of the test was tried. A DU that reports in
periodic bursts, slower credits and ``free_ready`` below 100% were not
run, and neither were gate netlists or the ECO revision. The ``p^M``
estimate treats one bearer's lost ranges as independent arrivals, which
the bench's bursts are not. With windows of 6,000 cycles and at most 64
seeds, a point holds at most 35,000 fences, so fill rates below about one
in 20,000 fences are not resolved. The four plusargs and the episode log
are not in the committed bench itself; they are in ``tests/r20_probe.patch``,
which ``tests/r20_probe.sh`` (``make r20-probe``) applies to a copy of the
tree before it builds the bench. ``make r20-probe`` at commit 91f0617 plus
the probe's files repeated the 100 to 400 cycle, 20% lossy point on seeds
1 to 3 exactly: enqueue 0.8762, 0.8627 and 0.8773, egress 1.0000, 0.9878
(``BENCH FAIL``, the stall) and 1.0000, and on seed 2 the longest episode
of 1,358 cycles on bearer 18 that reached a full ring. The other points
were not repeated.
