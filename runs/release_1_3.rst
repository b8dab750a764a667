Release 1.3 runs
================

Release 1.3 adds ``URGENT_EN`` to the ECO revision as a second metal-only
change, made on release 1.2's routed ECO revision (run record
urgent_trial), and keeps release 1.2's base. One ``make signoff`` in a
fresh clone, from an empty ``build/``, built both revisions, wrote their
views and judged all four configurations with the release bars. Every
figure below comes from that run unless another run is named.

The release run
---------------

A fresh clone of commit 5b1987c beside the locked files, with ``build/``
a link to an empty folder, ran ``make signoff`` from 01:38:27 to 05:13:18
on 2026-12-27, pinned to cores 0 to 13. CI of the same commit (18 min
55 s, on cores 11 to 14 at a lower priority) and the damaged-input tests
below (on core 14) shared the machine for part of the run.

.. list-table:: Stages, from the times of their output files
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - ``make base``: synthesis
     - 01:38
     - 01:41
     - 3
   * - floorplan
     - 01:41
     - 01:43
     - 2
   * - placement (spares and hook gates in)
     - 01:43
     - 01:55
     - 12
   * - clock tree
     - 01:55
     - 02:07
     - 11
   * - global route
     - 02:07
     - 02:19
     - 12
   * - detailed route and fill
     - 02:19
     - 02:56
     - 38
   * - routed repair
     - 02:56
     - 03:17
     - 21
   * - final and GDS
     - 03:17
     - 03:24
     - 7
   * - ``make eco-revision``: source and synthesis
     - 03:24
     - 03:27
     - 3
   * - walk-urgency change (``eco-patch``)
     - 03:27
     - 03:44
     - 17
   * - ``URGENT_EN`` (``eco-urgent``)
     - 03:44
     - 03:59
     - 15
   * - ``eco-fix``, final and GDS
     - 03:59
     - 04:08
     - 9
   * - ``make views`` (both revisions, both grades)
     - 04:08
     - 04:19
     - 11
   * - ``make signoff-checks`` (four configurations, own checks)
     - 04:19
     - 05:13
     - 55

The run ended with exit status 0 after 12,891 s (3 h 34 min 51 s). Its
closing lines:

.. code-block:: text

   SIGNOFF PASS wishram: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wishram_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wishram_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wishram_eco_850: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
   6_final.odb: OK
   6_final.v: OK
   6_final.def: OK
   6_final.sdc: OK
   PASS: 4 base outputs in /work/rel13b/build/flow/results/asap7/wishram/base match flow/base_release_1_2.md5
   6 passed, 0 failed
   PASS: bank grants checked in all 12 runs
   PASS: the base RTL granted as the ECO revision in every cycle compared, in all 12 runs
   BASE BENCH ECO PASS: 12 runs on build/eco/src, 2 checks differ, each an expected one
   PASS: macros: 13 unchanged
   PASS: power grid shapes: 136172 unchanged
   PASS: clock wires: 46928 shapes on 560 nets unchanged
   47 passed, 0 failed
   47 passed, 0 failed
   47 passed, 0 failed
   47 passed, 0 failed

The locked files stood beside the clone, so ``lock`` was judged in all
four runs, and ``record`` compared every recorded figure with
``runs/signoff.csv``.

The base repeated release 1.2's exactly. Its final database, netlist,
DEF and constraints have release 1.2's MD5 sums, and so does the
walk-urgency change's routed database (``5_4_eco_patch.odb``,
4624bb1a...). The ``URGENT_EN`` stage wrote the same database as the
trial and the working build (``5_5_eco_urgent.odb``, 3b1134f3...), and
the ECO revision's final netlist has the MD5 sum of the working build's
(a94d4dc0...). Every figure of the four sign-off reports equals the
earlier release run's below.

An earlier release run at f457474
---------------------------------

A fresh clone of commit 3ef8cdc beside the locked files, with ``build/``
a link to an empty folder, ran ``make signoff`` from 21:39:14 on
2026-12-26, pinned to cores 0 to 13. At 23:10:20, while the base's routed
repair ran, the clone was fast-forwarded to f457474. That commit changes
only ``runs/signoff.csv``, the figures that sign-off's ``record`` check
compares with. The check reads the file only in the sign-off runs at the
end, so every file that the run read is f457474's. The ECO revision's
recorded figures had moved with the new bench and logic (for example
``eco_nets_rerouted`` 236 to 275 and ``bench_contention_enqueue_rate``
0.3077 to 0.325), which ``record`` would have failed. They were renewed
with ``signoff run --record`` on the working build of 3ef8cdc, where
``wishram_eco`` and ``wishram_eco_850`` each ended ``SIGNOFF PASS`` with
28 passed (lock not applicable there, since that copy stood away from the
locked files).

That run ended with exit status 2 after 13,431 s (3 h 43 min 51 s), in
``make check-base-unchanged`` alone. All four configurations ended
``SIGNOFF PASS`` with the release bars (29, 29, 30 and 30 passed) and
every other own check passed, with the figures below. The check had also
summed the base's SPEF, which carries the time at which it was written,
as the GDS does; the two files differed only in that line
(``*DATE "23:28:23 ..."`` against ``*DATE "14:10:01 ..."``):

.. code-block:: text

   6_final.spef: FAILED
   FAIL: base outputs in /work/rel13/build/flow/results/asap7/wishram/base differ from flow/base_release_1_2.md5

Commit 5b1987c leaves the SPEF out of ``flow/base_release_1_2.md5``. That
fault was our own check's, not the design's, but a release needs the
whole run to end with exit status 0, so the release run above was made
at 5b1987c.

Figures
-------

.. list-table:: From the sign-off reports of the release run at 5b1987c (the same in the run at f457474)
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
     - +95.0 ps
     - +21.0 ps
   * - Hold at FF / SS / TT
     - +9.6 / +12.4 / +11.9 ps
     - +9.6 / +12.4 / +11.9 ps
     - +9.4 / +12.8 / +11.9 ps
     - +9.4 / +12.8 / +11.9 ps
   * - Power on the workload (TT)
     - 69.77 mW
     - 74.01 mW
     - 69.75 mW
     - 74.00 mW
   * - Static IR drop (worst rail)
     - 2.42% (16.9 mV)
     - 2.56% (18.0 mV)
     - 2.42% (16.9 mV)
     - 2.56% (17.9 mV)
   * - Placed cells; synthesized
     - 56,838; 49,365
     - 56,838; 49,365
     - 56,838; 50,233
     - 56,838; 50,233
   * - ECO cells added, removed, resized, moved; nets rerouted
     - 
     - 
     - 0, 0, 0, 0; 275
     - 0, 0, 0, 0; 275
   * - Wire length; router violations
     - 402,454 um; 0
     - 402,454 um; 0
     - 404,183 um; 0
     - 404,183 um; 0
   * - Clock-pin slew at TT; port skew at SS
     - 19.8 ps; 15.3 ps
     - 19.8 ps; 15.3 ps
     - 19.8 ps; 15.1 ps
     - 19.8 ps; 15.1 ps

The ``URGENT_EN`` logic keeps at least +213.1 ps at 1.25 ns and +139.1 ps
at 1.176 ns at the banks' urgent registers, +352.6 and +278.6 ps at
``ack_rdata[2]`` and +672.0 and +598.0 ps at its own register, with hold
at FF of +41.2 ps or more (run record urgent_trial, on the same database).

Checks of the change
--------------------

.. list-table:: Our own checks of ``URGENT_EN``
   :header-rows: 1

   * - Check
     - Where
     - Result
   * - ``make check-eco-grants`` (grant check reading the bit)
     - release run
     - 12 of 12 runs
   * - ``make check-eco-lockstep`` (base RTL beside the revision)
     - release run
     - 12 of 12 runs
   * - ``make check-base-bench-eco`` (locked base bench, ECO RTL)
     - release run
     - 12 runs, only "CTRL all ones" and "CTRL upper bits" differ, each an
       expected one
   * - ``make check-base-bench-eco-netlist`` (locked base bench, ECO final
       netlist)
     - working build, whose final netlist has the release build's MD5 sum
     - 12 runs, the same two checks differ, each an expected one (27 min
       35 s on five jobs)
   * - ``make check-base-unchanged``
     - release run
     - odb, netlist, DEF and SDC match release 1.2's MD5 sums (in the run
       at f457474 it failed on the SPEF's ``*DATE`` line, see above)
   * - ``check-eco-grants-ignore-bit``, ``check-eco-grants-wiring-bad``,
       ``check-eco-lockstep-bad``, ``check-base-bench-eco-bad``,
       ``check-base-unchanged-bad``
     - both release builds
     - each rejected its damaged input
   * - ``check-own-bad``, ``check-eco-grants-bad``, ``check-frozen-bad``,
       ``check-views-bad``
     - both release builds
     - each rejected its damaged input: six own checks, the grant check on the
       base RTL, three frozen-item damages and nine view damages

Coverage and mutants of the ECO configuration met their bars in both
grades' sign-off runs, in both release runs: lines 100% (589 of 589) and
branches 100% (258 of 258); mutants 29 of 30 caught (96.7%, bar 85%) and
20 of 20 in the control draw (bar 70%), the one survivor being the
``rpt_unit`` comparison of earlier releases. One mutant of the control
draw fell in the new logic (``urgent_next && urgent_en`` inverted in
``u_bank[7]``'s arbiter). It was caught in all four runs: by
``test=lockstep,seed=2`` at both periods in the run at 5b1987c, and in the
run at f457474 by that test at 1.25 ns and as a hang of
``test=limits,seed=9`` at 1.176 ns. The sign-off bench sees a register
write only within its frame's window of about 20 core cycles, so a
version whose bit took effect a cycle late would pass it. The grant
check, which ``make signoff`` runs, judges that timing.

What was not run
----------------

- ``make check-base-bench-eco-netlist`` is outside ``make signoff``,
  because its gate-level runs take about half an hour. It ran on the
  working build's ECO netlist, which has the release build's MD5 sum.
- ``make urgent-report`` is outside ``make signoff``. Its figures above
  come from the trial's database, which has the MD5 sum of the release
  build's ``5_5_eco_urgent.odb``.
- The fallback of R42 (``make signoff GRADE_SIGNOFF_FLAGS=``) has never
  been run, and R45's fallback was not needed, so it has no target.
- ``make check-held-clock`` was not run on the release build. CI at
  5b1987c ran it (13 passed, 0 failed, 0 not run).
