Release 1.3.1 runs
==================

Release 1.3.1 keeps both layouts of release 1.3. Our own four-state check
now simulates each revision as it is laid out, from the netlist written
from its final database, where it had simulated the netlist of synthesis.
For the ECO revision that was the netlist that ``eco-synth`` writes from
the patched RTL, which goes into no layout. CI now also runs the ECO
revision's bench, and the interface and the plan state nine rules that a
reader had to guess. One ``make signoff`` in a fresh clone, from an empty
``build/``, rebuilt both revisions and judged all four configurations with
the release bars. Every figure below comes from that run unless another
run is named.

The release run
---------------

A fresh clone of commit fe46db8 beside the locked files, with ``build/``
a link to an empty folder, ran ``make signoff`` from 11:19:20 on
2026-12-27, pinned to cores 0 to 13. At 12:56:11, while ``eco-patch``
ran, the clone was fast-forwarded to 48ded91. The commits between change
documents, CI's targets in the Makefile and the four-state testbench
(``tests/four_state_tb.sv``), which only ``check-four-state`` reads, in
``make signoff-checks`` at the end. No stage recipe or stage input
changed, so every file that the run read after the base's stages is
48ded91's. CI (on cores 11 to 14 at a lower priority) and the
damaged-input tests below (on core 14) shared the machine for part of
the run.

.. list-table:: Stages, from the times of their output files
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - ``make base``: synthesis
     - 11:19
     - 11:22
     - 3
   * - floorplan
     - 11:22
     - 11:24
     - 2
   * - placement (spares and hook gates in)
     - 11:24
     - 11:37
     - 12
   * - clock tree
     - 11:37
     - 11:48
     - 12
   * - global route
     - 11:48
     - 11:58
     - 10
   * - detailed route and fill
     - 11:58
     - 12:28
     - 29
   * - routed repair
     - 12:28
     - 12:45
     - 17
   * - final and GDS
     - 12:45
     - 12:52
     - 7
   * - ``make eco-revision``: source and synthesis
     - 12:52
     - 12:55
     - 3
   * - walk-urgency change (``eco-patch``)
     - 12:55
     - 13:09
     - 15
   * - ``URGENT_EN`` (``eco-urgent``)
     - 13:09
     - 13:22
     - 12
   * - ``eco-fix``, final and GDS
     - 13:22
     - 13:30
     - 8
   * - ``make views`` (both revisions, both grades)
     - 13:30
     - 13:41
     - 11
   * - ``make signoff-checks`` (four configurations, own checks)
     - 13:41
     - 14:32
     - 51

The run ended with exit status 0 at 14:31:50, after 11,550 s (3 h 12 min
30 s). Its closing lines:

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
   PASS: 4 base outputs in /work/rel14/build/flow/results/asap7/wishram/base match flow/base_release_1_2.md5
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

Both layouts repeated release 1.3's. The base's final database, netlist,
DEF and constraints have release 1.2's MD5 sums, the walk-urgency
change's routed database (``5_4_eco_patch.odb``, 4624bb1a...) and the
``URGENT_EN`` stage's (``5_5_eco_urgent.odb``, 3b1134f3...) have release
1.3's, and so does the ECO revision's final netlist (a94d4dc0...). Every
figure of the four sign-off reports equals release 1.3's (run record
release_1_3): setup at SS +93.9 and +19.9 ps on the base and +95.0 and
+21.0 ps on the ECO revision, hold at FF +9.6 and +9.4 ps, power 69.8 and
74.0 mW, IR drop 2.42% and 2.56%, 56,838 placed cells and 275 nets
rerouted by the ECO.

Four-state simulation of the final netlists
-------------------------------------------

``make check-four-state`` writes the revision's final database
(``FINAL_ODB``) out with ``write_verilog`` and simulates that netlist in
Icarus with the kit's cell models and the macros' models. Every flop and
memory word starts unknown, both resets are held low for 20 ns, and after
256 idle cycles one descriptor is enqueued and one beat delivers it. The
check fails on any unknown value of ``enq_ready``, ``rpt_ready``,
``egr_valid``, ``free_valid``, ``ring_out_valid`` and ``ring_out`` from
the fourth cycle after the reset, or of ``egr_data`` and ``free_ptr``
while their valid is high.

Its first run on a laid-out netlist, on the base's final database of this
release build at 12:50 with the testbench of fe46db8, failed with 296
errors, every one on ``scan_out`` (``scan_out is ffdx``). In the layout
``scan_out`` carries each chain's last flop, which has no reset, and the
interface defines it only in shift mode, so 48ded91 takes it out of the
check. On the same netlist the testbench without ``scan_out`` passed,
and the two damaged inputs still failed on the ports that it checks.

.. list-table:: Four-state checks on the release build (testbench of 48ded91)
   :header-rows: 1

   * - Netlist
     - ``check-four-state`` (in the release run)
     - Reset of 10 ns (``check-four-state-bad``)
     - Core reset cut (``check-four-state-bad``)
   * - Base, from ``6_final.odb``
     - ``FOUR-STATE PASS``
     - rejected, 526 errors (``ring_out`` unknown, no pointer returned)
     - rejected, 2,536 errors (no ``enq_ready``, ``egr_valid``,
       ``rpt_ready`` or ``free_valid`` in time)
   * - ECO revision, from ``6_final.odb``
     - ``FOUR-STATE PASS``
     - rejected, 526 errors
     - rejected, 2,536 errors

The cut copy comes from ``tests/cut_reset.tcl``, which finds the first
flop of each ``rst_n`` synchronizer by its instance name and ties its D
input high. In the final netlist that input is a buffered net
(``net10883``), not the port, so the instance name is used rather than the
port name.

Damaged-input tests
-------------------

Each ran on this release build on core 14, with its own output folder,
while the sign-off checks ran, and each rejected its damaged input:

- ``make check-own-bad`` on the base (12:56 to 13:01) and on the ECO
  revision's database (13:38 to 13:41): the four-state short and cut
  resets, a broken scan chain, SLVT cells, utilization and a clock pin on
  the root, and a latency case of 12 cycles.
- ``check-eco-grants-bad``, ``check-eco-grants-ignore-bit``,
  ``check-eco-grants-wiring-bad``, ``check-eco-lockstep-bad``,
  ``check-base-bench-eco-bad``, ``check-base-unchanged-bad``,
  ``check-frozen-bad`` (three damages) and ``check-views-bad`` (nine
  damages), from 13:47 to 14:41.

CI
--

``make ci`` now runs ``make function-eco``, ``signoff run
signoff/wishram_eco.toml --only lock,design,bench`` on the patched copy
that the lock step makes, beside the base's function checks. Alone on one
core it took 198 s (16 of 16 bench items passed). ``.ci/run`` in a fresh
clone of 324ee64 with an empty HOME gave "14 passed, 0 failed, 0 not run"
in 1,250 s, on cores 11 to 14 at a lower priority beside the release run,
and in a fresh clone of 48ded91 the same in 754 s on cores 0 to 13 of the
otherwise idle machine.

What was not run
----------------

- The four-state testbench leaves ``URGENT_EN`` at its reset value of 0,
  and simulates without cell delays. It checks no port in the first three
  cycles after the reset, and ``scan_out`` at no time.
- ``make check-base-bench-eco-netlist`` is outside ``make signoff`` and
  was not run on this build. It ran at release 1.3 on an ECO netlist with
  the MD5 sum of this build's (run record release_1_3).
- ``make urgent-report`` is outside ``make signoff``. Its figures come
  from the trial's database, which has the MD5 sum of this build's
  ``5_5_eco_urgent.odb`` (run record urgent_trial).
- The fallback of R42 (``make signoff GRADE_SIGNOFF_FLAGS=``) has never
  been run, and R45's fallback was not needed, so it has no target.
- ``make check-held-clock`` was not run on the release build. CI ran it.
