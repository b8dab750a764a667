Release 1.2 runs
================

Release 1.2 lays out each revision once at the 850 MHz grade's core period
and signs the same database off at both grades: the base under
``wishram`` (1.25 ns) and ``wishram_850`` (1.176 ns), the metal-only ECO
revision under ``wishram_eco`` and ``wishram_eco_850``. One ``make
signoff`` in a fresh clone, from an empty ``build/``, built both
revisions, wrote their views and judged all four configurations with the
release bars. Every figure below comes from that run unless another run
is named.

The release run
---------------

A fresh clone of commit 5e273b9 beside the locked files, with ``build/``
a link to an empty folder, ran ``make signoff`` from 12:38:38 on
2026-12-26, pinned to eight cores (CI and the damaged-input tests used the
other seven part of the time). The stages, from the times of their output
files:

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - ``make base``: synthesis
     - 12:38
     - 12:41
     - 3
   * - floorplan
     - 12:41
     - 12:44
     - 2
   * - placement (spares and hook gates in)
     - 12:44
     - 12:57
     - 13
   * - clock tree
     - 12:57
     - 13:09
     - 12
   * - global route
     - 13:09
     - 13:19
     - 10
   * - detailed route and fill
     - 13:19
     - 13:52
     - 33
   * - routed repair
     - 13:52
     - 14:09
     - 16
   * - final and GDS
     - 14:09
     - 14:14
     - 5
   * - ``make eco-revision``
     - 14:14
     - 14:38
     - 24
   * - ``make views`` (both revisions, both grades)
     - 14:38
     - 14:45
     - 8
   * - ``make signoff-checks`` (four configurations, own checks)
     - 14:45
     - 15:49
     - 64

The run ended with exit status 0 after 11,449 s (3 h 10 min 49 s):

.. code-block:: text

   SIGNOFF PASS wishram: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wishram_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   6 passed, 0 failed                       (make check-own)
   SIGNOFF PASS wishram_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wishram_eco_850: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed                       (make check-own-eco)
   PASS: bank grants checked in all 12 runs (make check-eco-grants)
   PASS: macros: 13 unchanged               (make check-frozen)
   PASS: power grid shapes: 136172 unchanged
   PASS: clock wires: 46928 shapes on 560 nets unchanged
   47 passed, 0 failed                      (make check-views: wishram, wishram_eco,
   47 passed, 0 failed                       wishram_850, wishram_eco_850)
   47 passed, 0 failed
   47 passed, 0 failed
   exit 0 after 11449 s

The locked files stood beside the clone, so ``lock`` was judged and
passed in all four runs (7 locked files unchanged, no pending row off the
locked list), and ``record`` compared every recorded figure with
``runs/signoff.csv`` (40 of 40 for each base configuration, 47 of 47 for
each ECO configuration).

The build repeated the working build of run record base_1_2 exactly: the
final databases (``6_final.odb``) of both revisions, their netlists and
DEF files, and every base stage's database from synthesis to the routed
repair have the same MD5 sums; the synthesized netlist differs only in the
source paths of its attributes, and the final SPEF only in its date
line. The ``repair``, ``final`` and ``gds`` stages, whose keys
8b2a4c9 changed (the unit of a warning), ran again and wrote the same
databases. The routed repair's slew stage found no stuck pin this time
(``5_4_stuck_pins.txt`` empty, as in the working build).

Figures
-------

.. list-table:: From the release run's sign-off reports and own checks
   :header-rows: 1

   * - Figure
     - ``wishram``
     - ``wishram_850``
     - ``wishram_eco``
     - ``wishram_eco_850``
   * - Core period
     - 1.25 ns
     - 1.176 ns
     - 1.25 ns
     - 1.176 ns
   * - Setup at SS (func)
     - +93.9 ps
     - +19.9 ps
     - +94.7 ps
     - +20.7 ps
   * - Hold at FF / SS / TT
     - +9.6 / +12.4 / +11.9 ps
     - the same
     - +9.5 / +12.7 / +11.5 ps
     - the same
   * - Power on the workload (TT)
     - 69.77 mW
     - 74.01 mW
     - 69.78 mW
     - 74.02 mW
   * - Static IR drop, VSS / VDD
     - 2.42% (16.9 mV) / 1.74%
     - 2.56% (18.0 mV) / 1.84%
     - 2.42% (16.9 mV) / 1.74%
     - 2.56% (18.0 mV) / 1.84%
   * - Placed cells (taps and fill aside); synthesized
     - 56,838; 49,365
     - the same
     - 56,838; 49,085
     - the same
   * - ECO cells added, removed, resized, moved; nets rerouted
     -
     -
     - 0, 0, 0, 0; 236
     - the same
   * - Frozen items (ports, pins, pin order, outline, clock tree, placement, base layers)
     -
     -
     - 0 changes each
     - 0 changes each
   * - Wire length; router violations, opens, shorts
     - 402,454 um; 0, 0, 0
     - the same
     - 403,483 um; 0, 0, 0
     - the same
   * - SLVT share (own)
     - 14.22% (8,081 of 56,838)
     - the same database
     - 14.22%
     - the same database
   * - Utilization at the floorplan (own)
     - 49.87%
     - the same
     - the base's
     - the base's
   * - clk port-register skew, mean insertion at SS (own)
     - 20.6 ps, 279.2 ps
     - the same
     - 20.9 ps, 279.4 ps
     - the same
   * - Worst macro clock offset from the register mean, SS / FF (own)
     - 27.0 / 26.0 ps (``u_bank[0]``)
     - the same
     - 26.8 / 25.9 ps (``u_bank[0]``)
     - the same
   * - Scan shift (own)
     - 16 chains
     - the same
     - 16 chains
     - the same
   * - Report to retransmission (own, from the bench)
     - 8 cycles (limit 11)
     -
     - 8 cycles
     -

Our own checks time at the flow's period (1.176 ns); skew, insertion and
the macro offsets do not depend on it. ``make check-own`` runs once for
the base and ``make check-own-eco`` once for the ECO revision, each on the
one database that both grades judge.

Damaged-input tests
-------------------

The same clone ran the damaged-input tests on the release run's build,
beside it on the other seven cores, as soon as the inputs of each were
built, each with its output under ``build/check/own_bad`` (``OWN=``) so
that no folder of the release run was shared:

- ``make check-held-clock`` (12:39 to 12:42): the router routed 5 nets
  beside 6 held clock nets of the flow's example design with the stored
  pin access cleared ("PASS: 5 nets routed again beside 6 held clock
  nets, clock wires unchanged"), and crashed with it kept, as it must.
- ``make check-own-bad`` (14:24 to 14:27): the four-state, scan-shift,
  SLVT, utilization, clock and retransmission-latency checks each rejected
  their damaged input.
- ``make check-eco-grants-bad`` (14:27 to 14:28): the ECO bench with the
  grant check failed on the base RTL.
- ``make check-frozen-bad`` (14:39 to 14:40): a moved macro
  (``u_bank[3]``), a cut strap and a moved clock segment each failed the
  frozen check.
- ``make check-views-bad`` (15:00 to 15:16): each of nine damaged views
  failed the views check, among them the 800 MHz SDC judged against the
  850 MHz grade's limits.

CI
--

A fresh clone of commit 5e273b9 ran ``.ci/run`` with an empty HOME from
12:50 to 13:09 on seven pinned cores beside the release run: "13 passed,
0 failed, 0 not run", exit 0 after 1,100 s (18:20, within the 20-minute
aim). A fresh clone of e9dc40b, the commit that records the run, passed
it again from 15:53 to 16:07 on eight pinned cores with no other run:
13 passed, 0 failed, 0 not run, exit 0 after 807 s (13:27). A fresh
clone of f53b4d6 (docs and records since e9dc40b) passed it from 16:27:39
to 16:45:12 with an empty HOME: 13 passed, 0 failed, 0 not run, exit 0
(17:33).

Checked against the tool notes
------------------------------

The sign-off tool's notes on flow traps (``signoff help closing``, as
corrected after version 1.2) were read against the flow after this run:
the Liberty views are written one corner a session
(``flow/write_views.tcl``), from the functional SDC without its
``set_driving_cell`` and ``set_load``; every routed session of the flow
and of the ECO reads the parasitics with ``read_spef -corner`` for each
corner. No script had to change, so the release run stands as run.
