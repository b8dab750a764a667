Base 1.2 and its metal-only revision
====================================

Base 1.2 is release 1.1's flow aimed at the 850 MHz grade, with the
changes that run records trial_850 and margin_1_1 led to. One database of
each revision is judged at both grades. These are record runs from a
working build, not the release run from an empty ``build/``, which
had not run when this record was written (it is run record release_1_2,
whose final databases equal these).

The build
---------

``make base`` stages ran in snapshots of the working tree, on eight pinned
threads, from 08:49 to 10:28 on 2026-12-26, beside other runs. The stage
keys of ``synth`` to ``route`` equal those of the committed files at
8b2a4c9. The ``repair`` stage ran with the scripts of e96c9a9; commit
8b2a4c9 then changed only the unit of its hold-margin warning (it warned
at +9.6 ps), so that stage and the two after it have new keys and a
release build runs them again. Against release 1.1 the flow differs in:

.. list-table::
   :header-rows: 1

   * - Setting or script
     - Release 1.1
     - Base 1.2
   * - Core period of the flow
     - 1,250 ps
     - 1,176 ps (``FLOW_PERIOD_PS``)
   * - Setup margin of the placed repairs
     - 10 ps
     - 35 ps
   * - Hold margin of the placed repairs
     - 15 ps
     - 22 ps
   * - Spare cells
     - 691
     - 699, with a ``BUFx4f`` at each enqueue hook
   * - Routed repair
     - threshold swaps on failing paths
     - also keeps ``flow/eco_reserve.txt`` on each hook path, leaves cells
       with under 5 ps of hold alone, and reads the parasitics before the
       constraints; detailed route and repair are separate stages

Setup and hold through the stages, by the flow at 1.176 ns (ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - trial (run record trial_850)
     - base 1.2
   * - Placement (placement parasitics, ideal clocks)
     - -27.0
     - -28.9, 15 endpoints, all in the free unit
   * - Clock tree, after repair (setup / hold)
     - +10.3 / +12.8
     - +35.4 / +18.7
   * - Global route, after repair
     - +10.0 / +15.0
     - +35.0 / +22.0; +31.8 in a new session
   * - Detailed route, extracted, before repair
     - -15.2 / +7.3
     - +19.9 / +9.6
   * - After the routed repair
     - +4.0 / +7.3 (45 swaps)
     - +19.9 / +9.6 (no swap needed)

The placed repairs bought the margin with sizing and buffers, not with
threshold swaps: the SLVT share stayed at 14.22% (8,081 of 56,838 cells),
and the cells grew from 53,880 to 56,838 (design area 13,747 um2 against
13,527 in the trial). The arbiter windows of the floorplan check reached
52.5 to 58.4% on the placed base (limit 60%; ``make spare-report``).

The routed repair's slew stage stopped once on its own check:

.. code-block:: text

   [INFO FLW-0955] Net _01648_: worst 302.5 ps, 1 of 3 loads to repair_slew_buf_117561 at (285.90, 19.84)
   [ERROR FLW-0954] Net _01648_: every load left lies within the cluster, a buffer would not split it

The check meant to refuse a buffer beside the driver for every load, but it
also refused a second buffer once the first had split the net. After the
fix (e96c9a9) the net got two buffers (302.5 and 293.8 ps at the far loads
before), and the three changed nets routed with no violation.

Every hook path kept its reserve by a wide margin (the smallest is
enqueue 2's 36.8 ps against 8.7 ps):

.. code-block:: text

   [INFO FLW-0949] Reserve hook_enq_request_2/Y: 36.8 ps, kept (8.7 ps)
   [INFO FLW-0949] Reserve hook_enq_request_7/Y: 70.9 ps, kept (35.2 ps)
   [INFO FLW-0944] Repair: 0 threshold swaps; setup 19.9 ps, hold 9.6 ps

Sign-off of the base
--------------------

``signoff run signoff/wishram.toml --record -j 4`` and ``signoff run
signoff/wishram_850.toml --record -j 4``, side by side on seven cores,
from snapshots at e96c9a9 (no locked copy beside them, so ``lock`` was not
applicable; the working tree's ``make lock`` passed):

.. code-block:: text

   SIGNOFF PASS wishram: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wishram_850: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wishram`` (800 MHz)
     - ``wishram_850`` (850 MHz)
   * - Setup at SS (func)
     - +93.9 ps
     - +19.9 ps
   * - Hold at FF / SS
     - +9.6 / +12.4 ps
     - +9.6 / +12.4 ps
   * - Power on the workload (clock)
     - 69.8 mW (5.0)
     - 74.0 mW (5.3)
   * - Static drop with the macro powers
     - 2.42% (16.9 mV)
     - 2.56% (18.0 mV)
   * - Port skew, clock-pin slew at TT
     - 15.3 ps, 19.8 ps
     - 15.3 ps, 19.8 ps
   * - Placed cells, utilization
     - 56,838, 53.5%
     - the same database

The bench at 850 MHz ran with ``+period_ns=1.176`` from the grade's
design data, so every rate and latency target was judged at that clock.
Hold is now the same path in sign-off and in the routed repair's
session, which reads the parasitics before the constraints (+9.6 ps in
both).

The metal-only revision
-----------------------

``make eco-revision`` on base 1.2 (10:29 to 10:58, beside the base's
record runs) made the walk-urgency change as in release 1.1. The patch
took 94 spare cells (17 of them flops) and the 16 hook gates, took 23 hold
buffers behind the patch gates out of function in place, and routed 164
nets again with the 560 clock nets held as special nets (46,928 shapes):
485 violations after the first pass, none at the end, 12:03 of detailed
routing. Two enqueue requests took the new repeaters:

.. code-block:: text

   [INFO FLW-1047] Repeater on net12779: spare_field24_bufx4f_5
   [INFO FLW-1047] Repeater on net13805: spare_field25_bufx4f_0
   [INFO FLW-1012] Patch: 94 cells added (17 flops), 1 loads of write and 132 request loads moved
   [INFO FLW-1014] 164 nets to route again
   [INFO FLW-1032] The patch added, resized or moved 0 cells; 0 of 0 are left for swaps
   [INFO FLW-1033] Repair: 0 threshold swaps; setup 20.7 ps, hold 9.7 ps

In metal-only mode "added" counts the spares that the patch takes; no
instance is created. The paths through the hook gates, by
``eco/hook_slack.tcl`` on each revision's final database and SPEF at
1.176 ns (ps, setup at SS):

.. list-table::
   :header-rows: 1

   * - Hook
     - base 1.2
     - ECO 1.2
     - loss
     - reserve kept
   * - enqueue 0 / 1
     - 94.2 / 93.1
     - 86.3 / 85.4
     - 7.9 / 7.7
     - 7.2 / 7.1
   * - enqueue 2 / 3
     - 36.8 / 64.0
     - 31.3 / 63.6
     - 5.5 / 0.4
     - 8.7 / 7.2
   * - enqueue 4 / 5
     - 55.5 / 73.3
     - 48.3 / 67.9
     - 7.2 / 5.4
     - 16.9 / 29.1
   * - enqueue 6 / 7
     - 51.7 / 70.9
     - 44.1 / 63.2
     - 7.6 / 7.7
     - 7.9 / 35.2
   * - free 0 to 7
     - 41.6 to 80.7
     - 41.6 to 80.4
     - 0.0 to 5.0
     - 6.3 to 8.1

The largest loss fell from 30.2 ps on the trial base to 7.9 ps, since
every enqueue request now has a repeater or a base buffer within reach.
The smallest hook path after the change is enqueue 2's +31.3 ps, so the
reserve was not needed at this base; a base with less slack there would
have kept it. The worst path of both revisions is the base's own, from
``u_free.next[0]`` through the free unit's bank decode to
``u_free.bank_request[1]`` (+19.9 ps at 850 MHz in the base's sign-off),
and the worst hold is ``scan_in[14]`` to ``u_egress.done_bearer[0]``
(+9.6 ps at FF).

Sign-off of the ECO revision
----------------------------

``signoff run signoff/wishram_eco.toml --record -j 4`` and ``signoff run
signoff/wishram_eco_850.toml --record -j 4`` side by side, from
snapshots at 8b2a4c9:

.. code-block:: text

   SIGNOFF PASS wishram_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wishram_eco_850: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wishram_eco`` (800 MHz)
     - ``wishram_eco_850`` (850 MHz)
   * - Setup at SS (func)
     - +94.7 ps
     - +20.7 ps
   * - Hold at FF / SS
     - +9.5 / +12.7 ps
     - +9.5 / +12.7 ps
   * - Power on the workload
     - 69.8 mW
     - 74.0 mW
   * - Static drop
     - 2.42% (16.9 mV)
     - 2.56% (18.0 mV)
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 236
     - the same database

``[frozen]`` (ports, pins, pin order, outline, placement, clock tree,
base layers) passed 7 of 7 in both, and equivalence against the patched
RTL 6 of 6. ``make check-frozen`` found the 13 macros, 136,172 grid
shapes and all 46,928 clock shapes on 560 nets unchanged, and ``make
check-frozen-bad`` rejected a copy with one clock segment moved. ``make
check-eco-grants`` passed all 12 runs, and its ``-bad`` target failed the
ECO bench on the base RTL, as it must.

Views and damaged inputs
------------------------

``make views`` wrote the views of both revisions at both grades: the
800 MHz sets in ``build/views/wishram`` and ``build/views/wishram_eco``,
and the 850 MHz sets beside them with the same Liberty, LEF, netlist, GDS
and SPEF and the SDCs written at 1.176 ns. ``make check-views`` passed
47 of 47 items on each of the four sets, each against its grade's limits.
On the same build ``make check-own-bad`` rejected all six damaged inputs,
and ``make check-views-bad`` all nine, among them the 800 MHz SDC judged
against the 850 MHz limits:

.. code-block:: text

   FAIL: SDC port budgets against wishram_850.limits.toml: 314 port bits agree, clocks clk 1250 ps, ring_clk 5000 ps; SDC delays without a limits budget on test_mode; clock clk period or uncertainty differs from the limits
   == rejected, as it must

The 850 MHz configurations were then run with the release bars on the
same build, from a fresh clone of 4bfdfd5 beside the locked files
(``signoff run signoff/wishram_850.toml --release -j 6`` and the ECO's,
side by side, 11:50 to 12:18):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS wishram_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       47 of 47 items passed, 0 s
   SIGNOFF PASS wishram_eco_850: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run here: the release run from an empty ``build/`` with the release
bars on all four configurations (``make signoff``), and the 800 MHz
configurations with the release bars on this build.
