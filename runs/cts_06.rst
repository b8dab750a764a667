Clock tree
==========

This run built the clock trees on the stitched placement of scan_05 with
``make cts``. The tree step runs our own hooks around the tree builder.

Clock plan
----------

``clk`` enters at the north centre of the die, above the central column,
and the tree is rooted at that pin. It is built from ``BUFx12`` only. The
builder's own non-default rules are off (``-apply_ndr none``), and the
timing repair that the stock step runs is skipped
(``SKIP_CTS_REPAIR_TIMING = 1``).

``flow/cts_setup.tcl`` runs before the builder. It sets the clock wire
estimate to M5 (``set_wire_rc -clock -layer M5``), because the platform
estimates clock wires at 51 ohm/um while M4 and M5, where the tree is
routed, have about 20. It also takes the 16 clock pins of the 13 macros off
the clock nets. Left on, the builder would give the macros a tree of their
own, clocked well ahead of the registers that talk to them.

``flow/cts_finish.tcl`` runs after the builder. It hangs each macro clock
pin on the leaf of the ``clk`` register tree whose buffer is nearest, sets
``clock_tree_built``, reads ``constraints/func.sdc`` again (through
``WISHRAM_SDC``, since ``SDC_FILE`` is unset at this point) so that the port
budgets count from the mean register arrival, and repairs setup and hold
with a hold margin of 15 ps. After detailed placement, the clock nets that
drive only tree buffers get a rule of double width and spacing on M4 to M7
(32 nets). The rule is set after repair, because repair on nets with a rule
has stopped with ODB-0445.

.. code-block:: text

   [INFO FLW-0930] 16 macro clock pins taken off the clock nets
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 5331
   [INFO CTS-0100]  Leaf buffers 394
   [INFO CTS-0102]  Path depth 5 - 6
   [INFO FLW-0932] u_bank\[0\].u_ram.u_mem/clk on clknet_leaf_30_clk_regs, 44.9 um from its buffer
   [INFO FLW-0932] u_bank\[2\].u_ram.u_mem/clk on clknet_leaf_21_clk_regs, 5.3 um from its buffer
   [INFO FLW-0933] Trunk rule on 32 of 457 clock nets

The two clock gates' outputs got trees of their own (408 and 444 sinks,
depth 2 to 3), and ``ring_clk`` one of 82 sinks.

Skew and insertion delay
------------------------

``make clock-report`` (``flow/clock_report.tcl``) reads the tree with
placement parasitics and the M5 clock estimate. Latency is the midpoint of
early and late arrival at each register's clock pin, as sign-off counts it.
Port registers are those that launch to or capture from a data port.

.. list-table:: ``clk``
   :header-rows: 1

   * - Group
     - Corner
     - Mean (ps)
     - Skew (ps)
     - Worst off the mean (ps)
   * - All 5,776 registers
     - SS
     - 275.7
     - 55.6
     - 41.9
   * - 399 port registers
     - SS
     - 277.6
     - 11.2
     - 8.6
   * - All 5,776 registers
     - FF
     - 162.9
     - 38.3
     - 28.6
   * - 399 port registers
     - FF
     - 163.1
     - 8.0
     - 4.7

On ``ring_clk`` the 75 registers arrive at 72.5 ps (SS) and 41.5 ps (FF)
with 2 ps of skew.

.. list-table:: Macro clock pins against the ``clk`` register mean
   :header-rows: 1

   * - Pin
     - SS (ps)
     - FF (ps)
   * - Banks 2 and 3
     - +1.7, +4.8
     - -1.0, +0.4
   * - Banks 4 and 5
     - +16.1, +18.1
     - +8.9, +9.6
   * - Banks 1 and 6
     - +39.7, +39.9
     - +35.8, +26.7
   * - Banks 0 and 7
     - +50.6, +51.2
     - +46.1, +37.7
   * - ``ctx_enq``, ``ctx_dlv``, FIFO
     - +31 to +33
     - +18 to +21
   * - Range lists
     - +11.6, +22.0
     - +5.2, +11.9

Banks 0, 1, 6 and 7 are clocked up to 51 ps late. Channel 0-1 holds almost
no logic, so no leaf buffer stands near banks 0 and 1, and their pins hang
on one leaf 29 and 45 um away. Banks 6 and 7 share a leaf too. A late bank
clock helps the setup of its inputs and costs hold there, and its read
data leaves later. A leaf buffer of their own placed in each channel would
bring these pins to the mean.

Timing
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Tree built, before repair
     - -39.4
     - -273.4
     - -51.2
   * - After repair
     - +0.1
     - 0
     - +14.9

Both corners are loaded, so setup is the SS figure and hold the FF one.
Setup repair resized 33 cells. Hold repair found 2,572 endpoints and
inserted 3,031 buffers (+1.7% area). Most of them sit on scan inputs, where
a flop's ``QN`` drives its chain neighbour directly and the two often hang
on different leaves. The worst hold endpoint before repair was
``u_walk[1].u_engine.queue[3][44]/SI``. Cells grew from 48,071 to 52,046
(taps and macros aside), and the area with macros from 12,754 to
13,129 um2.
