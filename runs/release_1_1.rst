Release 1.1 runs
================

Release 1.1 builds both revisions on base 1.1 (spare cells and hook gates)
and makes the ECO revision a metal-only change. One ``make signoff`` in a
fresh clone, from an empty ``build/``, judged both revisions. Every figure
below comes from that run unless another run is named.

The release run
---------------

A fresh clone of commit fdf9e31 beside the locked files, with ``build/``
a link to an empty folder, ran ``make signoff`` from 02:08 on 2026-12-26,
pinned to eight cores (a CI run and damaged-input tests used the other
seven part of the time). ``make base`` built all eight base stages in
67 min (02:08 to 03:15); the base databases are identical to those of the
base in run record eco_05 (the same hash of every stage's database, and
the same final netlist). ``make eco-revision`` (03:15 to 03:36)
took the same 95 spares and routed the same 165 nets, with setup +4.8 ps
and hold +9.9 ps in the flow's extracted estimate. ``make views`` wrote
both revisions' views (03:36 to 03:43), and ``make signoff-checks`` ran
from 03:43 to 04:14. The run ended with exit status 0 after 7,565 s
(2 h 06 min 05 s):

.. code-block:: text

   SIGNOFF PASS wishram: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   6 passed, 0 failed                       (make check-own)
   SIGNOFF PASS wishram_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed                       (make check-own-eco)
   PASS: bank grants checked in all 12 runs (make check-eco-grants)
   PASS: macros: 13 unchanged               (make check-frozen)
   PASS: power grid shapes: 136172 unchanged
   PASS: clock wires: 46609 shapes on 562 nets unchanged
   47 passed, 0 failed                      (make check-views, wishram)
   47 passed, 0 failed                      (make check-views, wishram_eco)

The locked files stood beside the clone, so ``lock`` was judged and
passed on both revisions, and ``record`` compared every recorded figure
(40 of 40 for the base, 47 of 47 for the ECO revision).


Figures
-------

.. list-table:: From the release run's sign-off reports and own checks
   :header-rows: 1

   * - Figure
     - ``wishram``
     - ``wishram_eco``
   * - Setup at SS (func)
     - +5.1 ps
     - +4.8 ps
   * - Hold at FF / SS
     - +3.2 / +5.3 ps
     - +3.2 / +4.4 ps
   * - Placed cells (taps and fill aside)
     - 53,520
     - 53,520
   * - ECO cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 189
   * - Wire length, router violations
     - 404,236 um, 0
     - 405,407 um, 0
   * - Static IR drop
     - 2.42% (16.9 mV)
     - 2.42% (16.9 mV)
   * - Clock-pin slew at TT, port-register skew
     - 22.3 ps, 14.4 ps
     - 22.3 ps, 14.3 ps
   * - Power on the workload
     - 69.67 mW
     - 69.68 mW
   * - Utilization at the floorplan (own)
     - 49.87%
     - the base's
   * - Routed utilization with the spares (own)
     - 52.02%, spares 108.1 um2 (0.42% of the core)
     - the same cells
   * - SLVT share (own)
     - 14.83%
     - 14.83%
   * - Port-register skew, mean insertion, worst macro offset at SS (own)
     - 16.3 ps, 282.2 ps, 32.0 ps
     - 16.1 ps, 282.2 ps, 31.9 ps
   * - Scan shift (own)
     - 16 chains, 5,904 flops with the 108 spare flops
     - 16 chains, 5,904 flops, none off a chain

Damaged-input tests
-------------------

After the run, a copy of commit 1098626 (which adds only the spare-aware
damaged-cell copy of ``tests/damage_cells.tcl`` for ``check-slvt-bad``,
docs and pictures) ran the damaged-input tests on the release run's
build, each with its own output folder, on the other seven cores:

- ``make check-own-bad``: the four-state, scan-shift, SLVT, utilization,
  clock and retransmission-latency checks each rejected their damaged
  input (03:49 to 03:51). At fdf9e31 the SLVT damage could not be made:
  ``tests/damage_cells.tcl`` stopped on a dont_touch spare (ODB-0362),
  which 1098626 fixes.
- ``make check-frozen-bad``: a moved macro, a cut strap and a moved clock
  segment each failed the frozen check.
- ``make check-views-bad``: each of eight damaged views failed the views
  check (03:49 to 04:01).
- ``make check-eco-grants-bad``: the ECO bench with the grant check
  failed on the base RTL; ``make check-held-clock``: the router routed
  beside held clock nets with the stored pin access cleared, and crashed
  without (03:41 to 03:45).

CI
--

A fresh clone of commit 9197c1d ran ``.ci/run`` with an empty HOME from
02:11 to 02:24 on seven pinned cores beside the release run: "11 passed,
0 failed, 0 not run" in 12:37. A fresh clone of 8d06a81, the commit that
records the release, passed it again in 14:17 (04:17 to 04:31) on eight
pinned cores with no other run. An earlier clone of 7a0851b passed in 12:50
beside the base build of run record eco_05; the first try of this
session's CI, at bde1aa1, failed its held-clock step, whose example
design then built into the caller's flow variant (fixed in 7a0851b).
