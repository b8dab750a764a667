Ring latency of a frame stopped by a core reset
===============================================

The interface gave 3 to 6 ``ring_clk`` cycles for a frame that a core reset
stops, from the last byte sampled at this slice to the first byte sampled at
the next. That figure was wrong. A stopped frame leaves from the same edge
as a made access of the same phase would, because the reset only decides the
done bit. When the acknowledge toggles just after ring edge L+2 (the phase
in which a made access takes 7 cycles) and ``rst_n`` falls between L+2 and
L+3, the acknowledge and the core reset both reach the waiting frame at
edge L+5. The reset wins, the frame leaves with done 0, and the next slice
samples its first byte at L+7. In that phase the access has already been
made in the core, and the core reset then clears the register again.

No RTL changed. The interface now gives 3 to 7 cycles for a stopped frame
and 6 or 7 for a made access, each 8 where a synchronizer adds one. The
overall 3 to 8 for an addressed frame stands.

Sweep
-----

``runs/ring_latency/harness.sv`` connects ``ring_node``, ``reg_bridge`` and
the four reset synchronizers as the top does, with ``clk`` at 1.25 ns and
``ring_clk`` at 4.9 ns. It sends one read of ``ID`` with hop 0 and reports
the latency, the done bit and whether the core made the access.
``runs/ring_latency/sweep.sh`` sweeps the phase of ``ring_clk`` over one
period in 50 ps steps and the fall of a 21 ns ``rst_n`` pulse from 29 ns
before the last byte to 24 ns after it in 100 ps steps, 52,038 runs a
variant. A synchronizer that settles a cycle late is modelled by one extra
flop ahead of it, in every run of that variant. The four digits of a variant
are the acknowledge synchronizer in the ring domain, the request
synchronizer in the core domain, ``u_rst_core_ring`` and ``u_rst_core``.

At 292ccd3 with the new harness and script,
``runs/ring_latency/sweep.sh /tmp/ringlat/run1 13`` took 7 min 22 s with
Icarus Verilog 13 and printed (latency/done:count shortened to the spans):

.. code-block:: text

   passed on: RESULT phase 0 offset 1000000 latency 3 done 0 made 0
   variant  runs    stopped (done 0)   made (done 1)
   0000      52038  3 to 7             6 to 7
   1000      52038  3 to 8             7 to 8
   0100      52038  3 to 7             7 to 7
   0010      52038  3 to 8             6 to 7
   0001      52038  3 to 7             6 to 7
   1100      52038  3 to 8             8 to 8
   1010      52038  3 to 8             7 to 8
   0110      52038  3 to 8             7 to 7
   1110      52038  3 to 8             8 to 8
   1111      52038  3 to 8             8 to 8

With every synchronizer on time, 392 runs (0.75%) gave a stopped frame of
7 cycles, all with the access made in the core. No run of any variant gave
more than 8.

.. list-table:: Interface, Register ring
   :header-rows: 1

   * - Frame
     - Before
     - After
   * - Passed on
     - 3
     - 3
   * - Access made
     - 6 (7 where the edges meet, each synchronizer can add one)
     - 6 (7 where the edges meet, 8 where a synchronizer adds one)
   * - Stopped by a core reset
     - 3 to 6
     - 3 to 7 (8 where a synchronizer adds one)

Not covered
-----------

The harness holds the four units only, not the whole block, and only reads
``ID``. A late synchronizer is late in every run of its variant, which
covers a settling delay of one cycle and nothing longer. The ``rst_n`` pulse
is 21 ns in every run, ``ring_rst_n`` stays high during the frame, and
``clk`` and ``ring_clk`` keep their periods. The sweep is not part of CI or
of ``make signoff``.
