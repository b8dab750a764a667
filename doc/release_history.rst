Release history
===============

Every release of Wishram-RTX ships both revisions, the base ``wishram``
and the ECO revision ``wishram_eco``. A release is the commit at which
one ``make signoff`` in a fresh clone ended ``SIGNOFF PASS`` on every
configuration with the release bars, and its run record in ``runs/``
keeps the tool's own lines. Every figure below names the run that made
it and its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
     - What it changed
     - Setup at SS, base and ECO
   * - 1.3.1 (current, described in the README)
     - 48ded91
     - release_1_3_1 (``runs/release_1_3_1.rst``)
     - Release 1.3's layouts; our four-state check on each revision's
       final netlist, the ECO revision's bench in CI, nine rules of the
       interface and the plan stated
     - +93.9 and +95.0 ps at 800 MHz, +19.9 and +21.0 ps at 850 MHz
   * - 1.3
     - 5b1987c
     - release_1_3 (``runs/release_1_3.rst``)
     - ``URGENT_EN``, software control of the walk-urgency rule, as a
       second metal-only change of the ECO revision; release 1.2's base
     - +93.9 and +95.0 ps at 800 MHz, +19.9 and +21.0 ps at 850 MHz
   * - 1.2
     - 5e273b9
     - release_1_2 (``runs/release_1_2.rst``)
     - The 850 MHz speed grade, one database of each revision judged at
       both grades
     - +93.9 and +94.7 ps at 800 MHz, +19.9 and +20.7 ps at 850 MHz
   * - 1.1
     - fdf9e31
     - release_1_1 (``runs/release_1_1.rst``)
     - Spare cells and hook gates in the base, the ECO a metal-only change
     - +5.1 and +4.8 ps
   * - 1.0.1
     - deda312
     - release_1_0_1 (``runs/release_1_0_1.rst``)
     - Release 1.0's layouts with new timing models, specification,
       benches and CI
     - +14.5 and +1.2 ps
   * - 1.0
     - 169fe77
     - release_1_0 (``runs/release_1_0.rst``)
     - The first release of both revisions
     - +14.5 and +1.2 ps

Release 1.3.1
-------------

Release 1.3.1 keeps both layouts of release 1.3, and its release run
rebuilt them with the same MD5 sums. Our own four-state check
(``make check-four-state``) now writes each revision's final database out
as a netlist and simulates it from unknown state. Up to release 1.3 it
simulated the netlist of synthesis: the base's without the scan stitch,
spares, hook gates and repair buffers, and for the ECO revision the
netlist that ``eco-synth`` writes from the patched RTL, which goes into
no layout. The "Four-state reset" and "Own checks" rows of the earlier
releases below therefore say nothing of the laid-out netlists. The
testbench no longer checks ``scan_out``, which the layout drives from
each chain's last flop, and which the interface defines only in shift
mode. CI now runs the ECO revision's lock, design and bench checks, and
the interface states rules that a reader had to guess (credits that are
ignored, the ports at the start of a reset, the first frame after a ring
reset, the register ring's latency, enqueue with no credit, what still
leaves when frees stop).

One ``make signoff`` in a fresh clone beside the locked files, from an
empty ``build/``, started at fe46db8 and was fast-forwarded to 48ded91
while the ECO revision was built. The commits between change documents,
CI's targets and the four-state testbench, which only the checks at the
end read. It ended with exit status 0 after 3 h 12 min 30 s on 14 pinned
cores: all four configurations ``SIGNOFF PASS`` with the release bars
(29, 29, 30 and 30 passed), our own checks 6 of 6 on each revision with
the four-state simulation on both final netlists, and the base-unchanged,
grant, lockstep, base-bench, frozen-item and views checks passed. Every
damaged-input test rejected its input on that build (run record
release_1_3_1). The base's final database, netlist, DEF and constraints
have release 1.2's MD5 sums, the ECO revision's databases and final
netlist have release 1.3's, and every figure equals release 1.3's.
``signoff/pending`` was empty.

After the release run, the interface's figure for a frame that a core
reset stops was corrected from 3 to 6 ``ring_clk`` cycles to 3 to 7 (8
where a synchronizer adds one), from a sweep of the ring node and its
register bridge over clock phase and reset time (run record ring_latency).
Only documents changed, so the layouts and figures above stand.

Later, our bench test ``reset_queue`` was added for a fault that every
CI test let pass: ``read_valid`` of the range queue without its reset,
which walks a range read just before a core reset after it. The sign-off
bench is locked, so the test runs on a copy of it with
``tests/reset_queue.patch``, and the fault is a ``[[fault]]`` of both
revisions that sign-off's faults check plants (``make faults``, in CI).
No RTL, layout or locked file changed, so the layouts and figures above
stand; the release run did not run the test or the faults check.

Release 1.3
-----------

Release 1.3 adds ``URGENT_EN``, ``CTRL`` bit 2 of the ECO revision, with
which software turns the walk-urgency rule on and off (Wishram-RTX plan,
Software control of the walk-urgency rule). It is a second metal-only
change, made on release 1.2's routed ECO revision with 23 spares and 48
nets (run record urgent_trial). The base is release 1.2's. One ``make
signoff`` in a fresh clone at commit 5b1987c, from an empty ``build/``,
ended with exit status 0 after 3 h 34 min 51 s: all four configurations
``SIGNOFF PASS`` with the release bars (29, 29, 30 and 30 passed), the
base's final database, netlist, DEF and constraints with release 1.2's
MD5 sums, and our own checks, the grant, lockstep, base-bench, frozen-item
and views checks passed (run record release_1_3). Its figures are
release 1.3.1's in the README. An earlier release run at f457474 ended
with exit status 2 in our own ``check-base-unchanged``, which had also
summed the SPEF's write time.

Release 1.2
-----------

Release 1.2 adds the 850 MHz speed grade (Wishram-RTX plan, The 850 MHz
speed grade). Its base and its metal-only ECO revision are each one
database that sign-off judges at both grades, under ``wishram`` and
``wishram_eco`` at 1.25 ns and under ``wishram_850`` and
``wishram_eco_850`` at 1.176 ns.

One ``make signoff`` in a fresh clone at commit 5e273b9 beside the locked
files, from an empty ``build/``, built both revisions, wrote their views
of both grades and ended ``SIGNOFF PASS`` on all four configurations with
the release bars (``wishram`` and ``wishram_850`` 29 passed,
``wishram_eco`` and ``wishram_eco_850`` 30 passed). It took 3 h 10 min
49 s on eight pinned threads, of which 1 h 36 min to the base's GDS (run
record release_1_2). Setup at SS is +93.9 ps (800 MHz) and +19.9 ps
(850 MHz) on the base and +94.7 ps and +20.7 ps on the ECO revision. Hold
is +9.6 and +9.5 ps at FF. Our own checks (6 of 6 on each revision), the
ECO grant check, the frozen check and the views check (47 of 47 on each
of the four view sets) passed, and every damaged-input test rejected its
input. ``signoff/pending`` was empty. The commits after 5e273b9 up to
702233b change docs, records and a comment in the Makefile, and no stage
key. A top that takes release 1.2 replaces both revisions' views of
release 1.1 and picks the view set of its grade (integration notes,
Releases).

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from the sign-off runs with the release bars in release
1.2's ``make signoff`` at commit 5e273b9 (run record release_1_2). "Own"
is ``make check-own`` and ``make check-own-eco`` in that run. The base's
database is the same at both grades, and so is the ECO revision's. The
record runs on the working build (run record base_1_2, base at e96c9a9
and ECO revision at 8b2a4c9, figures in ``runs/signoff.csv``) gave the
same figures, and the release build's final databases are identical to
that build's.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base at 800 MHz
     - Base at 850 MHz
     - ECO at 800 MHz
     - ECO at 850 MHz
   * - Core clock, setup
     - 1.25 ns or 1.176 ns at SS with 5% OCV and 38 ps uncertainty
     - +93.9 ps
     - +19.9 ps
     - +94.7 ps
     - +20.7 ps
   * - Hold
     - at SS and FF with 10 ps uncertainty
     - +9.6 ps (FF), +12.4 ps (SS)
     - the same
     - +9.5 ps (FF), +12.7 ps (SS)
     - the same
   * - Port budgets
     - 500, 560, 560 and 690 ps at both grades, ring 2.5 ns
     - met
     - met (the free list's input the tightest)
     - met
     - met
   * - Power on the workload
     -
     - 69.8 mW
     - 74.0 mW
     - 69.8 mW
     - 74.0 mW
   * - Static IR drop
     - 3% per rail with the grade's macro powers
     - 2.42% (16.9 mV)
     - 2.56% (18.0 mV)
     - 2.42% (16.9 mV)
     - 2.56% (18.0 mV)
   * - Outline
     - ``die_area_um2`` 26,590 to 26,600
     - 26,595
     - 26,595
     - 26,595, unchanged
     - 26,595
   * - Placed cells
     - about 48,000
     - 56,838 (699 spares, 16 hook gates); 49,365 synthesized
     - the same
     - 56,838, the same cells in the same places; 49,085 synthesized
     - the same
   * - SLVT share
     - at most 28% of cells
     - 14.22%
     - the same
     - 14.22% (own)
     - the same
   * - Clock-pin slew, port skew
     - 60 ps at TT; 5% or 30 ps of the mean
     - 19.8 ps; 15.3 ps
     - the same
     - 19.8 ps; 15.2 ps
     - the same
   * - ECO change
     - metal-only, 0 cells added, removed, resized and moved
     -
     -
     - 0, 0, 0, 0; 94 spares and 16 hook gates rewired, 23 hold buffers
       tied off in place; 236 nets differ from the base
     - the same database
   * - Own checks
     - utilization 50 +/- 1% at the floorplan, SLVT, skew and insertion,
       scan shift
     - 6 of 6: 49.87% at the floorplan, SLVT 14.22%, port-register skew
       20.6 ps at SS (limit 30), insertion 279.2 ps, worst macro 27.0 ps
       from the register mean at SS and 26.0 ps at FF (limits 60 and 40),
       16 chains shift
     -
     - 6 of 6: skew 20.9 ps at SS, insertion 279.4 ps, 16 chains shift
       with the spare flops in use
     -
   * - Hand-off views
     - both grades' SDCs
     - 47 of 47 checks (``make check-views``)
     - 47 of 47 against the grade's limits
     - 47 of 47
     - 47 of 47

The run record release_1_2 gives the power to two decimals (69.77,
74.01, 69.78 and 74.02 mW) and the ECO revision's worst macro offset
(26.8 ps at SS and 25.9 ps at FF). Timing of the macros rests on
typical-only views with a 10% derate, so the slack, power and IR figures
that involve them are estimates.

Status
~~~~~~

The run records of release 1.2 are trial_850 (release 1.1's base at
1.176 ns, and the trial of the flow and of the metal-only change at that
period), margin_1_1 (the causes of release 1.1's margin losses and of its
hold-estimate difference) and base_1_2 (base 1.2, its ECO revision and
their record runs). The figures below come from those runs, on commits
e96c9a9 and later (each record names its own), and from the release run
at 5e273b9 (run record release_1_2).

Closed:

- Configurations (review row R40). ``signoff/wishram_850.toml`` and
  ``signoff/wishram_eco_850.toml`` judge the same databases as their
  800 MHz twins. The constraints take the core period from
  ``CORE_PERIOD_PS``, which each configuration's modes set, and the
  grade's design data come from ``make grade-source`` and ``make
  eco-source``. ``make lock`` runs lock and design on all four, and CI
  runs it with ``signoff run --early`` under both grades. ``.ci/run`` in
  a fresh clone of 92ac69d with an empty HOME gave "13 passed, 0 failed,
  0 not run" in 15:47 on seven cores beside the base build, and at
  8e4eac5 in 16:06 on eleven cores beside the damaged-view tests.
- Causes in release 1.1 (run record margin_1_1). Setup fell from +14.5
  to +5.1 ps because the limiting path changed to ``u_free.next[2]`` to
  ``u_free.bank_request[7]``. Its endpoint moved away from its driver in
  global placement with the hook gates in, which raised the setup time
  from 19.2 to 31.1 ps through the slower D slew, and the launch clock
  came 8.5 ps later. Hold fell from +9.1 to +3.2 ps on scan chain 11's
  input, which the hold repair's placement estimate read at +14.0 ps. The
  flow's +10.0 ps was another path. Its session sourced the constraints
  before reading parasitics, so its port budgets counted from another
  register (9.2 ps later at FF) than sign-off's. The routed sessions now
  read the parasitics first, and the placed hold repair keeps 22 ps.
- Trial at 1.176 ns (run record trial_850). Release 1.1's database missed
  by 68.9 ps on 558 endpoints (481 in the context loop). The same flow
  aimed at 1.176 ns met it (+4.0 ps in sign-off's timing, hold +8.6 ps)
  with no RTL, floorplan, SLVT or clock lever. The bank arbitration loop
  kept about 100 ps, and the free list's input was the tightest port.
- The change's cost reserved (R38). The metal-only change on the trial
  base lost 1.3 to 30.2 ps on the hook paths, the most where no spare
  repeater was within 10 um. The base now has a ``BUFx4f`` at each
  enqueue hook, and its routed repair keeps each hook path at that loss
  plus 5 ps (``flow/eco_reserve.txt``).
- Base 1.2. ``SIGNOFF PASS wishram`` and ``SIGNOFF PASS wishram_850`` in
  the record runs, 27 passed each (setup +93.9 and +19.9 ps, hold
  +9.6 ps), and ``make check-own`` 6 of 6 (utilization 49.87% at the
  floorplan, SLVT 14.22%, skew 20.6 ps and insertion 279.2 ps at SS,
  every macro within 27.0 ps of the register mean, 16 chains shift). The
  outline goal holds (26,595 um2). The spare report (``make
  spare-report``), the placement picture (``runs/wishram_place.png``)
  and the routed picture of the README are of this base.
- ECO revision 1.2. ``make eco-revision`` made the walk-urgency change
  metal-only on base 1.2. It rewired 94 spares and the 16 hook gates,
  tied off 23 hold buffers and routed 164 nets with the 560 clock nets
  held (0 violations). ``SIGNOFF PASS wishram_eco`` and ``SIGNOFF PASS
  wishram_eco_850`` gave 28 passed each (setup +94.7 and +20.7 ps, hold
  +9.5 ps, cells added, removed, resized and moved 0, 236 nets
  rerouted). ``make check-own-eco`` passed 6 of 6 and ``make
  check-eco-grants`` 12 of 12, and its ``-bad`` target failed on the base
  RTL. ``make check-frozen`` found the 13 macros, 136,172 grid shapes and
  46,928 clock shapes on 560 nets unchanged, and its ``-bad`` target
  rejected a moved clock segment. The largest hook loss was 7.9 ps
  (30.2 ps on the trial base). ``make views`` wrote all four view sets,
  and ``make check-views`` passed 47 of 47 on each.
- The release run (R42). One ``make signoff`` in a fresh clone of
  5e273b9 beside the locked files, from an empty ``build/``, on eight
  pinned threads, ended with exit status 0 after 3 h 10 min 49 s. It gave
  ``SIGNOFF PASS`` with the release bars under ``wishram`` and
  ``wishram_850`` (29 passed each) and ``wishram_eco`` and
  ``wishram_eco_850`` (30 passed each), with lock judged in all four and
  record 40 of 40 and 47 of 47. ``make check-own`` and ``make
  check-own-eco`` passed 6 of 6, ``make check-eco-grants`` 12 of 12, and
  ``make check-frozen`` and ``make check-views`` (47 of 47 on each of the
  four view sets) passed. Its final databases equal the working build's
  (same MD5 sums), so the record runs' figures stand.
- Damaged-input tests on the release build. ``make check-own-bad`` (six
  checks), ``make check-eco-grants-bad``, ``make check-frozen-bad``
  (macro, strap, clock segment), ``make check-views-bad`` (nine damages,
  one of them the 800 MHz SDC against the 850 MHz limits) and ``make
  check-held-clock`` each rejected its damaged input.
- CI. ``.ci/run`` in a fresh clone of 5e273b9 with an empty HOME gave "13
  passed, 0 failed, 0 not run" in 18:20 on seven cores beside the release
  run. At e9dc40b, the commit that records the run, it passed 13 again in
  13:27 on eight otherwise idle cores, and at f53b4d6 (docs and records
  since e9dc40b) 13 passed, 0 failed, 0 not run in 17:33.
- ``signoff/pending`` is empty and has no ``tool:`` row. No locked limit
  was found to misstate the requirements.

Open:

- The fallback of R42, ``make signoff GRADE_SIGNOFF_FLAGS=`` (the grade's
  configurations without the release bars, with their misses listed in
  ``signoff/pending``), has never been run. The grade met the release
  bars, so no release needed it. The Makefile passes the flag to the two
  850 MHz runs only, and that path is untested.
- The trial of the metal-only change (run record trial_850) left four M2
  shorts on the trial base and served for timing only. The ECO revision
  of base 1.2 routed clean.
- Hold at FF is +9.5 to +9.6 ps on both revisions and grades, on a scan
  input (``scan_in[14]``). The placed hold repair's estimate still differs
  from sign-off there, which the 22 ps margin covers.
- Setup at 850 MHz is +19.9 ps on the base and +20.7 ps on the ECO
  revision, so a later metal-only change at that grade has about 20 ps
  to spend. The reserve of ``flow/eco_reserve.txt`` covers only the
  walk-urgency change's hook paths.
- Carried over from release 1.1 are R20's payload-read envelope and the
  limits under "What the sign-off run did not judge, or judged in part".

Release 1.1
-----------

Release 1.1 holds both revisions on a base with spare cells (Wishram-RTX
plan, ECO revision, Spare cells). Its base carries 691 spare cells (63 of
them tie cells) and 16 hook gates, and its ECO revision is a metal-only
change on them. It rewires 95 spares and the hook gates, adds, removes,
resizes or moves no cell, and leaves every clock wire in place.

One ``make signoff`` in a fresh clone at commit fdf9e31, from an empty
``build/``, built both revisions, wrote their views and ended ``SIGNOFF
PASS`` on each with the release bars (``wishram`` 29 passed,
``wishram_eco`` 30 passed) in 2 h 06 min on eight pinned threads, on a
machine about twice as fast as that of the earlier releases. Our own checks (6 of 6 on
each), the ECO grant check, the frozen check and the views check (47 of
47 on each) passed, and every damaged-input test rejected its input (run
record release_1_1). Setup at SS is +5.1 ps on the base and +4.8 ps on
the ECO revision, against an aim of +5 ps. ``signoff/pending`` was
empty. The commits after fdf9e31 change a damaged-input generator of the
tests, the ECO picture's script, docs and records. A top that takes
release 1.1 replaces both revisions' views of release 1.0.1 (integration
notes, Releases).

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from the sign-off runs with the release bars in release
1.1's ``make signoff`` at commit fdf9e31 (run record release_1_1). "Own"
is ``make check-own`` and ``make check-own-eco`` in that run. The record
runs (base at ecd1420, ECO revision at 08e393a, figures in
``runs/signoff.csv``) gave the same figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base (``wishram``)
     - ECO (``wishram_eco``, metal-only)
   * - Core clock, setup
     - 1.25 ns at SS with 5% OCV and 38 ps uncertainty
     - +5.1 ps
     - +4.8 ps
   * - Hold
     - at SS and FF with 10 ps uncertainty
     - +3.2 ps (FF), +5.3 ps (SS)
     - +3.2 ps (FF), +4.4 ps (SS)
   * - Outline
     - ``die_area_um2`` 26,590 to 26,600
     - 26,595.09 (326.16 x 81.54 um)
     - 26,595.09, unchanged
   * - Placed instances
     - about 48,000
     - 53,520 placed (taps and fill aside), of them 691 spare cells and
       16 hook gates; 49,365 synthesized
     - 53,520, the same cells in the same places; 49,085 synthesized
   * - Starting utilization
     - 50%
     - 49.87% at the floorplan (own); 52.0% routed, of which the spares
       108.1 um2 (0.42% of the core)
     - the base's floorplan
   * - SLVT share
     - at most 28% of cells
     - 14.83% (own)
     - 14.83% (own)
   * - Signal routing
     - M1 to M7
     - M2 to M7, 0 router violations, 404,236 um
     - 0 router violations, 405,407 um
   * - Static IR drop
     - 3% per rail with the macro powers
     - 2.42% (16.9 mV)
     - 2.42% (16.9 mV)
   * - Clock-pin slew
     - 60 ps at TT
     - 22.3 ps
     - 22.3 ps
   * - Skew at port registers
     - 5% or 30 ps of the mean
     - 14.4 ps; 16.3 ps at SS in our check
     - 14.3 ps; 16.1 ps at SS in our check
   * - Clock insertion, macro clock pins
     - our plan: 350 ps, macros within 60 ps of the register mean
     - 282.2 ps, worst macro 32.0 ps (own)
     - 282.2 ps, worst macro 31.9 ps (own)
   * - Power
     -
     - 69.7 mW on the workload
     - 69.7 mW
   * - ECO change
     - metal-only, 0 cells added, removed, resized and moved
     -
     - 0, 0, 0, 0; 95 spares and 16 hook gates rewired, 21 hold buffers
       tied off in place; 189 nets differ from the base
   * - Frozen items
     - ports, pins, pin order, outline, placement, clock tree, base
       layers; macros, grid and clock wires
     -
     - pass; 13 macros, 136,172 grid shapes and 46,609 clock shapes on
       562 nets unchanged (``make check-frozen``)
   * - Bench, coverage, mutants
     - as release 1.0.1
     - 16 of 16; 100% and 100%; 96.7% and 100%
     - 16 of 16; 100% and 100%; 96.7% and 100%
   * - Scan shift
     - every chain shifts
     - pass, 16 chains, 5,904 flops with the 108 spare flops (own)
     - pass, 16 chains, 5,904 flops, the 17 spare flops in use still on
       theirs (own)
   * - Hand-off views
     - GDS, LEF, Liberty SS/TT/FF with OCV and supply pins, netlist,
       SPEF, SDC
     - 47 of 47 checks (``make check-views``)
     - 47 of 47 checks

Status
~~~~~~

Release 1.1 puts spare cells and hook gates into the base and makes the
walk-urgency change a metal-only ECO on them. The run records are
place_11 (the placed base), eco_05 (base 1.1 and the metal-only
attempts), eco_04 (the first attempt and the router crash) and
release_1_1 (the release run). Each figure names its run.

Closed:

- The reworked RTL patch (review row R33). Each bank's urgent term is a
  register set a cycle ahead from the walk request flops and the engines'
  next urgent flags, with one gate after it before each request. The ECO
  bench with the grant check (``make check-eco-grants``) passed all 12
  runs with logs identical to release 1.0.1's patch, and ``make
  check-eco-grants-bad`` fails the same bench on the base RTL.
- The trial on release 1.0.1's base (R33, R34, run record eco_03, ``make
  eco-trial``). It gave -111.5 ps, then -33.3 ps, on the paths from
  enqueue's request flops through the added ``OR2`` to ``occ``, with hold
  +9.4 ps. It set the spare mix and the hook gates.
- Base 1.1 (R36). It has 16 hook gates (``flow/hook_gates.tcl``) and 691
  spare cells, 63 of them tie cells (108.1 um2, 1.41% of the placed
  instances), in a field of two copies of the change's cells per group
  and 37 spread clusters (``flow/spare_field.tcl``, ``flow/spares.tcl``,
  ``make spare-report``, run record place_11, picture
  ``runs/wishram_place.png``). The floorplan check passed on the placed
  base with the arbiter windows at 52.5 to 57.6% (limit 60%). ``make
  base`` built it from an empty build at 2ffb46b in 63 min on eight
  threads, and its record run (``signoff run signoff/wishram.toml
  --record``, figures at ecd1420) ended ``SIGNOFF PASS`` with setup
  +5.1 ps at SS and hold +3.2 ps at FF.
- The metal-only ECO revision (R37). ``make eco-revision`` maps the patch
  onto 95 spares and the 16 hook gates, takes 21 hold buffers out of
  function in place, and routes 165 nets again with the 562 clock nets
  held as special nets (sign-off counts 189 nets rerouted against the
  base). Its record run (``signoff run signoff/wishram_eco.toml --record``
  at 08e393a, figures at fdf9e31) ended ``SIGNOFF PASS``. ``[frozen]``
  held ports, pins, pin order, outline, placement, clock tree and base
  layers, cells added, removed, resized and moved were all 0, equivalence
  against the reworked RTL passed 6 of 6, setup was +4.8 ps at SS and
  hold +3.2 ps at FF. ``make check-frozen`` found all 46,609 clock shapes
  on 562 nets, the 13 macros and 136,172 grid shapes unchanged, and
  ``make check-frozen-bad`` rejects a copy with one clock segment moved.
- The router crash of the first metal-only attempt. Its cause was the
  routed database's stored pin access, which ``reset_pin_access`` in
  ``eco/hold_clocks.tcl`` clears (``make check-held-clock-route`` and
  ``-bad``, in CI).
- CI. ``.ci/run`` in a fresh clone of 9197c1d with an empty HOME gave "11
  passed, 0 failed, 0 not run" in 12:37 on seven pinned cores beside the
  release run, and at 8d06a81 in 14:17 on eight idle cores. It covers the
  spares and hook gates through the floorplan check and the spare report
  on the placed database.
- The release run (run record release_1_1). ``make signoff`` in a fresh
  clone of fdf9e31 beside the locked files, from an empty ``build/``, on
  eight pinned threads, ran from 02:08 to 04:14 on 2026-12-26 (2 h
  06 min: base 67 min, ECO revision 21 min, views 7 min, sign-off and
  checks 31 min) and ended with exit status 0. It gave ``SIGNOFF PASS
  wishram: 29 passed`` and ``SIGNOFF PASS wishram_eco: 30 passed``, with
  lock and record (40 of 40 and 47 of 47) judged. Own checks passed 6 of 6
  on each revision, the grant check 12 of 12 runs, the frozen check as
  above and the views check 47 of 47 on each. The base's databases are
  identical, stage by stage, to those of run record eco_05. On that
  build, at 1098626, ``make check-own-bad`` (six checks),
  ``check-frozen-bad`` (three damages), ``check-views-bad`` (eight
  damages), ``check-eco-grants-bad`` and ``check-held-clock`` each
  rejected every bad input.

Open:

- The ECO's setup margin at SS is +4.8 ps, short of the +5 ps aim by
  0.2 ps (release 1.0.1 had +1.2 ps). Its worst path is the base's own,
  from ``u_free.next[2]`` through the free unit's bank decode to
  ``u_free.bank_request[7]`` (+5.1 ps in the base), which the change does
  not touch and which lost 0.3 ps to the rerouted nets beside it. A
  metal-only change cannot raise it, but a base with more slack there
  can.
- Hold at FF is +3.2 ps on both revisions in sign-off (10 ps uncertainty
  included), thinner than release 1.0.1's +9.1 ps. The flow's own
  extracted estimate after the routed repair was +10.0 ps. It is met at
  the block as specified, and a top's flat hold check decides whether it
  holds there.
- The pictures and the placement record come from the base of run record
  eco_05, whose databases the release run reproduced stage by stage. They
  were not drawn again from the release run's build.
- Carried over from release 1.0.1 are R20's payload-read envelope and the
  limits under "What the sign-off run did not judge, or judged in part".
  CI took 12:37 and 14:17 on this machine, within its 20-minute aim. On
  release 1.0.1's slower machine it took 21:01.

Release 1.0.1
-------------

Release 1.0.1 keeps both layouts of release 1.0 (commit 169fe77) and adds
timing models that carry the slice's own OCV and supply pins, the
arbiters' reset state in the specification and the benches, a bench run
that contends every read of a walk, a shorter CI (still above its
20-minute aim), and the slice's power split for the chip (integration
notes, Power).

One ``make signoff`` in a fresh clone at commit deda312, with the base
stages skipped by their content keys, rebuilt the ECO revision, wrote the
views of both, and ended ``SIGNOFF PASS`` on each with the release bars
(``wishram`` 29 passed, ``wishram_eco`` 30 passed) in 2 h 16 min on
eight pinned threads. Our own checks, the ECO's grant and frozen-item
checks and the views check (47 of 47 items on each revision) passed, and
the final netlists and DEF files of both revisions are byte-identical to
release 1.0's (run record release_1_0_1). The ECO revision's setup margin
at SS is +1.2 ps, against +14.5 ps for the base. ``signoff/pending`` was
empty. The commits after deda312 change only CI's targets in the
Makefile, a comment in ``tests/check_views.py``, docs and records. An
earlier ``make signoff`` at 13f0196, also with the base stages skipped,
took 2 h 04 min. No run record names that run.

Targets and results
~~~~~~~~~~~~~~~~~~~

The base column comes from the base's record run (``signoff run
signoff/wishram.toml --record -j 8`` at commit 76f4f79, the figures in
``runs/signoff.csv``). The ECO column comes from the ECO's record run at
commit d9bb1f1 on the ECO database that ``make signoff`` had built at
commit 0acae84. "Own" is ``make check-own`` and ``make check-own-eco`` in
the release's ``make signoff`` at commit fbe89ff, which rebuilt the ECO
database with the same patch and repair logs and whose release runs
measured the same slack, cells and power as the record runs (run record
release_1_0). The release runs of the ``make signoff`` from an empty
``build/`` at commit 169fe77 compared every recorded figure and found it
unchanged (record 35 of 35 and 40 of 40). The ``contended_walk`` rows
come from the function record runs at commit 5befd8f (``signoff run
--only lock,design,bench,coverage,mutants,gatesim --record``), and the
release 1.0.1 run at deda312 compared all of them (record 40 of 40 and
45 of 45).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base (``wishram``)
     - ECO (``wishram_eco``)
   * - Core clock, setup
     - 1.25 ns at SS with 5% OCV and 38 ps uncertainty
     - +14.5 ps
     - +1.2 ps
   * - Hold
     - at SS and FF with 10 ps uncertainty
     - +9.1 ps (FF), +14.6 ps (SS)
     - +9.1 ps (FF), +14.3 ps (SS)
   * - Register-ring clock, modes
     - 200 MHz; ``func`` and ``shift`` at 10 ns
     - met in both modes
     - met in both modes
   * - Outline
     - ``die_area_um2`` 26,590 to 26,600
     - 26,595.09 (326.16 x 81.54 um)
     - 26,595.09, unchanged
   * - Placed instances
     - about 48,000
     - 52,505 placed (taps and fill aside); 49,365 synthesized
     - 52,605; 49,214 synthesized
   * - Macros
     - 13
     - 13, legal, on the grid
     - 13, unmoved (``make check-frozen``)
   * - Starting utilization
     - 50%
     - 49.87% at the floorplan (own), 51.9% routed
     - 52.0% routed
   * - SLVT share
     - at most 28% of cells
     - 13.74% (own)
     - 14.04% (own)
   * - Signal routing
     - M1 to M7
     - M2 to M7, 0 router violations, 396,043 um
     - 0 router violations, 398,308 um
   * - Static IR drop
     - 3% per rail with the macro powers
     - 2.41% (16.9 mV)
     - 2.41% (16.9 mV)
   * - Clock-pin slew
     - 60 ps at TT
     - 21.4 ps
     - 21.4 ps
   * - Skew at port registers
     - 5% or 30 ps of the mean
     - 14.1 ps; 18.4 ps at SS in our check
     - 14.0 ps; 18.4 ps at SS in our check
   * - Clock insertion, macro clock pins
     - our plan: 350 ps, macros within 60 ps of the register mean
     - 281.2 ps, worst macro 29.5 ps (own)
     - 281.4 ps, worst macro 29.3 ps (own)
   * - Power
     -
     - 69.3 mW on the workload
     - 69.4 mW
   * - Enqueue, egress, retransmit rate
     - at least 0.99, 0.99, 0.95 a cycle
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
   * - Report to first retransmission
     - at most 11 cycles
     - 8 cycles
     - 8 cycles
   * - Walk under full-rate enqueue to its banks (``bank_contention``)
     - ECO: wait bound 5 denials, first retransmission within 16 cycles
     - longest wait 62 denials, first retransmission after 53 cycles
       (starvation, recorded without a bar)
     - 3 denials, 11 cycles
   * - Every read of such a walk (``contended_walk``)
     - ECO: the same bound on every read
     - longest wait 62 denials, first retransmission after 53 cycles
       (recorded without a bar)
     - 3 denials, 11 cycles
   * - Arbiters' pointers after a core reset (``reset_arbiters``)
     - engine 0 first at every bank and at the FIFO writer
     - pass
     - pass
   * - Enqueue share during a walk of misses (``enqueue_share``)
     - ECO: at least 3 in 4
     - (not run)
     - 0.8125
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 96.7% and 100%
     - 96.7% and 100%
   * - ECO budget
     - at most 250 cells added, resized or moved
     -
     - 109 added, 69 resized, 0 moved (178); 9 removed; 435 nets
       rerouted
   * - Frozen items
     - ports, pins, pin order, outline, clock tree, placement; macros and
       grid
     -
     - pass; macros and 136,172 grid shapes unchanged (``make
       check-frozen``)
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass (see the last section)
     - pass (see the last section)
   * - Gate simulation, equivalence, RTL comparison
     - bench on both netlists; final equal to synthesized and to the RTL
     - pass
     - pass (against the patched RTL)
   * - Four-state reset, scan shift
     - no unknown control output after reset; every chain shifts
     - pass on the netlist of synthesis, 16 chains (own)
     - pass on the netlist synthesized from the patched RTL, 16 chains
       (own)
   * - Hand-off views
     - GDS, LEF, Liberty SS/TT/FF with OCV and supply pins, netlist,
       SPEF, SDC
     - 47 of 47 checks (``make check-views``)
     - 47 of 47 checks

The block is one flat level, so sign-off's own timing is the flat timing.
Timing of the macros rests on typical-only views with a 10% derate, so
the slack, power and IR figures that involve them are estimates.

Status
~~~~~~

Closed:

- Specification (Wishram-RTX interface and Wishram-RTX plan, each with
  its ECO revision section), integration notes, and the review table
  (Design review, rows R1 to R32). The interface now states where every
  bank's and the FIFO writer's round-robin pointer stands after a core
  reset (engine 0).
- Protocol models of the messages and the context pipeline (``make
  model``), cut to one bearer (Protocol models, What the models leave
  out).
- Full-size RTL with all 13 macros, ``WALK_ENGINES`` = 3, frozen at
  aac2505.
- Bench and reference model. 16 of 16 bench items pass, coverage is 100%
  of lines and branches, and 29 of 30 mutants are caught (control 20 of
  20). The survivor, mutant 21, is proved equal to the RTL (``make
  check-mutant-equiv``, run record mutant_21). Free-unit latency, a lone
  walk's check rate, the round-robin bounds and bank contention are
  specified and checked at the ports.
- The arbiters' state after reset (R31). The bench run
  ``reset_arbiters``, in both revisions, makes three walks meet at every
  bank and at the FIFO writer after the power-on reset, after a core
  reset in mid-traffic with the pointers at engine 1, and with the first
  requests 18 cycles after the reset ends (the earliest that the ports
  allow). With the pointer bit of engine 0 held at 0 it failed 24 cases
  in ``bank_arbiter`` and 3 in ``rtx_fifo``, in both revisions (hand
  mutations on scratch copies).
- Every read of a contended walk (R32). The bench run ``contended_walk``
  steers full-rate enqueue to the bank of each read of eight 8-SN walks.
  The ECO bench asserts the wait bound on every read (longest wait 3,
  first retransmission after 11 cycles), and the base records 62 and 53
  without a bar. The function record runs at 5befd8f passed on both
  revisions (bench, coverage, gate simulation and mutants).
- The base revision, signed off with the release bars from a clean build,
  the outline goal (``die_area_um2`` 26,595.09 in 26,590 to 26,600)
  included.
- The ECO revision ``wishram_eco`` (run record eco_02). Its behaviour is
  in the interface, and its plan was reviewed against the requirements
  (rows R21 to R28). ``make eco-source`` applies the RTL patch
  ``eco/rtl.patch`` and the bench and model patch ``eco/bench.patch`` to
  a copy. It has its own synthesis, the physical patch
  ``eco/eco_patch.tcl`` on the routed base, and the setup repair
  ``eco/eco_fix.tcl`` (69 threshold swaps, 178 of the 250 cells). The
  grant check is bound into every arbiter (``make check-eco-grants``, 12
  of 12 runs, and ``make check-eco-grants-bad`` fails the same bench on
  the base RTL). The frozen macros and grid are compared by ``make
  check-frozen``, with ``make check-frozen-bad``, and our own checks run
  on its database (scan shift of 16 chains, R29 closed). It was signed
  off with the release bars in ``make signoff`` from an empty ``build/``
  at commit 169fe77.
- ECO control mutants 94 and 101 (the arbiter's round-robin turn update)
  are caught by the ECO bench's ``urgent_pointer`` run, which checks the
  order among urgent walks from the pointer at every bank (ECO record,
  control 20 of 20). It relies on the walk start timing that the
  interface now states (Retransmission).
- A review draw with ``--seed 2`` on the release build (run record
  review_seed_2) passed DRC on 60 other windows of each revision and
  caught all 30 and 20 of the base's mutants. Of the ECO's 30, it left 7
  and 24 alive. Mutant 7 (the free unit's look-ahead count, held in its
  comparison with 1 only) is proved equal to the RTL by ``make
  check-mutant-equiv``. Mutant 24 (engine 1 missing from the pointer mask
  at bank 2) is caught by the new ECO bench test
  ``urgent_pointer_turned``, which checks the urgent order from every
  pointer position at each bank.
- Hand-off views of both revisions (``make views``, ``make
  check-views``). The Liberty models carry the slice's OCV. Because
  ``write_timing_model`` sets the SDC's derates aside, each corner's
  session derates the delays in an SDF and reads it back first. They
  have ``pg_pin`` supply pins with a ``voltage_map``
  (``flow/liberty_supply.py``). ``make check-views`` compares every port
  group's setup, hold and clock-to-output with the slice's own timing
  with OCV (within 0.5 ps) and reads ``VDD`` and ``VSS`` as supply pins.
  It passed 47 of 47 items on each revision in the release 1.0.1 run,
  and ``make check-views-bad`` rejected each of eight damaged views
  there, including a model without the derates and one without supply
  pins. The abstracts and pins of the two revisions are identical.
- CI (``.ci/run``, ``make ci``). The function checks run beside synthesis
  and the floorplan, then placement, then the five placed checks at once.
  The flow steps build into a variant of their own
  (``build/flow/results/asap7/wishram/ci``) and leave out the ORFS metric
  reports, which no CI check reads. The placed database is the base
  flow's. ``3_place.odb`` was byte-identical in the two runs below, and
  the floorplan check printed the same 90 lines. Both runs started from
  an empty ``build/`` on seven pinned cores on 2026-12-25, with other
  jobs on the remaining cores. Those jobs were heavier in the second run,
  in which the same Yosys step took 4:29 against 3:10 and the global
  placement 510 s against 404 s. No run record names these two runs.

  .. list-table::
     :header-rows: 1

     * - Step (min:s)
       - 13f0196
       - 13f0196 with the CI setup of a54a9a5
     * - Function checks, beside synthesis and floorplan
       - 5:12
       - 7:56
     * - Synthesis
       - 3:45
       - 5:19
     * - Floorplan
       - 2:38
       - 2:54
     * - Placement
       - 17:55
       - 15:06
     * - of which global placement (``3_3``)
       - 8:56
       - 9:18
     * - of which resizing (``3_4``)
       - 3:41
       - 1:15
     * - of which detailed placement and scan stitch (``3_5``)
       - 3:29
       - 2:10
     * - Placed checks
       - 3:36
       - 2:17
     * - ``make ci``, "9 passed, 0 failed, 0 not run"
       - 27:54
       - 25:36

  The metric reports took 6:06 of the first run (54 s in the floorplan,
  and 93, 128 and 91 s in placement). A fresh clone of commit 58a6c53,
  with the new bench tests, then passed ``.ci/run`` with an empty HOME
  ("9 passed, 0 failed, 0 not run") in 23:49 on seven pinned cores beside
  the release 1.0.1 run (run record release_1_0_1). There synthesis took
  4:32, the floorplan 2:46, the function checks 8:03 (placement waits for
  them), placement 13:36 (global placement 8:50) and the placed checks
  2:10. A fresh clone of commit 1ea4e1c passed it again in 21:01 on seven
  pinned cores with no other run on the machine, with synthesis 4:45,
  floorplan 2:19, the function checks 8:08, placement 11:15 (global
  placement 7:03) and the placed checks 1:38. Earlier, fresh clones of
  0acae84 and 96c6665 passed in 25 and 29 minutes.

Open:

- The ECO revision's setup margin at SS is only +1.2 ps (ECO record). The
  walk engines' bank request flops feed the urgent term of the bank
  gates, which now lies in series with the enqueue and free requests' old
  cone to ``u_ctx_state.occ``, a path with about 30 ps of slack in the
  base. The repair stopped short of its 3 ps aim when the last failing
  paths had no cell left to swap (run record eco_02). A new chip-level
  extraction or a different tool version could tip it. A real fix needs
  a restructured gate (or a pipelined urgent term in the RTL), and a new
  routing run.
- CI's 20-minute aim is not met. It took 21:01 in the last fresh-clone
  run above (idle machine), 23:49 beside the release run and 25:36 in the
  ``make ci`` run before them. The timing-driven global placement limits
  it (7:03 to 8:50). It cannot be left out, because the floorplan check's
  density windows depend on where its repair puts the buffers. A trial
  run without it (and without the improvement pass after legalization)
  failed ``density arbiter 6 60.0% (< 60%)``, against 51.0% on the base's
  placement. After it come the function checks (about 8 minutes beside
  synthesis and the floorplan, holding placement for about a minute
  more), synthesis (ABC alone 157 to 227 s, one thread), the scan stitch
  (51 s), and the liberty files of both corners, which each of the ten
  OpenROAD sessions reads again (20 to 35 s each). The floorplan check
  itself needs the legalized placement. On the global placement alone it
  failed 14 items (keep-outs, supply and legality).
- R20. Under payload reads outside the envelope of the Wishram-RTX plan
  (Payload-read envelope), a bearer that keeps getting lost ranges holds
  its ring full and the in-order enqueue port stalls behind it, so the
  rate targets hold only inside that envelope (integration notes, Egress
  and payload reads). With 64 bearers and reads of 16 to 200 cycles, or
  100 to 400 cycles with a tenth of the beats lossy, no ring filled on 64
  seeds and egress stayed at 1.000. With reads of 100 to 400 cycles and a
  fifth of the beats lossy, egress fell below 0.99 in 9 of 64 windows
  (lowest 0.957). Nothing is lost (run record r20_envelope). The probe's
  load plusargs and episode log are in ``tests/r20_probe.patch``, which
  ``make r20-probe`` applies to a copy. It repeated one point (100 to 400
  cycles, a fifth lossy, seeds 1 to 3) exactly, and the other points were
  not repeated.
- In the ECO revision only about half of a walk's reads can be contended.
  The enqueue write that an urgent grant holds goes to the bank just
  read, so the next read is never denied. ``contended_walk`` checks that
  no two reads in a row go undenied. Its walks are 8 SNs long, because
  with 32 the egress buffer fills and enqueue stops after about 8 reads.
  The ``enqueue_share`` run measures the share with a walk of misses.
- The protocol models leave out every interaction between bearers.
- The timing models give only the latest clock-to-output, which OpenSTA
  also uses for hold. The integration notes give each output group's
  earliest clock-to-output at FF for a top's minimum delays. At the SDC's
  4 fF the models' egress clock-to-output reads 5.3 to 6.3 ps short of
  the slice's own timing. The views' derating calls OpenSTA's SDF reader
  directly (``sta::read_sdf_file``), since ``read_sdf`` rejects
  ``-cond_use min_max``, and a later OpenROAD version may change that
  call (integration notes, Hand-off views).
- The base's routed slew repair reroutes its few nets over the whole die
  (16 minutes for five nets in run_13).

Release 1.0
-----------

Release 1.0 holds both revisions. One ``make
signoff`` in a fresh clone at commit 169fe77, with an empty ``build/``,
built the base from the RTL, built the ECO revision on it, wrote the
views of both, and ended ``SIGNOFF PASS`` on each with the release bars
(``wishram`` 28 passed, ``wishram_eco`` 29 passed, with ``lock`` not
applicable in a clone). It took 4 h 11 min on eight pinned cores, of
which 2 h 13 min to the base's GDS (run record release_1_0). Our own
checks, the ECO's grant and frozen-item checks and the views check (41 of
41 on each revision) passed. The earlier release run at fbe89ff, with
the base stages skipped by their keys, took 1 h 45 min. A later ``make
signoff`` at 92bb00c, again with the base stages skipped, added an ECO
bench test and passed all of the same checks in 2 h 05 min. Both later
runs' final netlists and DEF files are byte-identical to those of the run
at fbe89ff. The ECO revision's setup margin at SS is +1.2 ps, against
+14.5 ps for the base. ``signoff/pending`` was empty. This section gives
the release's figures and status as the README stated them at commit
773ac3f, the last commit of the run record release_1_0.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from the same record runs and release runs as release
1.0.1's table (base record at 76f4f79, ECO record at d9bb1f1, own checks
in the ``make signoff`` at fbe89ff, compared unchanged by the run at
169fe77 with record 35 of 35 and 40 of 40). Release 1.0.1 kept these
layouts, so its rows of timing, area, routing, power and IR drop are the
same figures. Release 1.0 differs in these rows:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base (``wishram``)
     - ECO (``wishram_eco``)
   * - Sign-off with the release bars
     - ``SIGNOFF PASS``
     - 28 passed (lock, frozen, antenna, rebuilt, levels and faults not
       applicable)
     - 29 passed (lock, antenna, rebuilt, levels and faults not
       applicable)
   * - Record and frozen items
     - every recorded figure unchanged
     - record 35 of 35
     - record 40 of 40, frozen 7 of 7
   * - Hand-off views
     - GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC
     - 41 of 41 checks (``make check-views``)
     - 41 of 41 checks
   * - Every read of a contended walk, arbiters after a core reset
     -
     - (not in the bench)
     - (not in the bench)

Status
~~~~~~

Closed:

- Specification, integration notes and review table (rows R1 to R30),
  protocol models cut to one bearer, and the full-size RTL frozen at
  aac2505, as in release 1.0.1.
- Bench and reference model. 16 runs pass, coverage is 100% of lines and
  branches, and 29 of 30 mutants are caught (control 20 of 20). Mutant 21
  is proved equal to the RTL (run record mutant_21).
- The base revision and the ECO revision (run record eco_02), each
  signed off with the release bars in ``make signoff`` from an empty
  ``build/`` at commit 169fe77, with the ECO's grant, frozen and own
  checks (scan shift of 16 chains, R29 closed).
- ECO control mutants 94 and 101 are caught by the ECO bench's
  ``urgent_pointer`` run, and the review draw with ``--seed 2`` (run
  record review_seed_2) left ECO mutants 7 (proved equal) and 24 (caught
  by ``urgent_pointer_turned``).
- Hand-off views of both revisions, 41 of 41 items each in the ``make
  signoff`` runs at commits fbe89ff, 169fe77 and 92bb00c. ``make
  check-views-bad`` rejected each of six damaged views at fbe89ff, and
  after the run at 169fe77 ``make check-frozen-bad``, ``make
  check-views-bad`` and ``make check-own-bad`` rejected every damaged
  input (2, 6 and 7).
- CI. A fresh clone of commit 0acae84 ran ``.ci/run`` with an empty HOME
  and gave "9 passed, 0 failed, 0 not run" in 25 minutes on seven threads
  beside other runs (synthesis 4 minutes, floorplan 3, placement 15, the
  placed checks 3).

Open:

- The ECO revision's setup margin at SS is only +1.2 ps (run record
  eco_02), as described under release 1.0.1.
- CI's 20-minute aim is not met (25 minutes above). Placement takes 15 of
  them, and the floorplan check needs the legalized placement.
- The ECO bench does not check where a bank's round-robin pointer starts
  after a core reset, since the interface does not say. Release 1.0.1
  closed this with ``reset_arbiters`` (R31).
- R20's payload-read envelope, as described under release 1.0.1.
- The ECO bench's ``bank_contention`` run contends only the walk's first
  read. Release 1.0.1 added ``contended_walk`` (R32).
- The protocol models leave out every interaction between bearers.
- The timing models of the hand-off views carry no OCV, and ``VDD`` and
  ``VSS`` are plain pins in the Liberty views. Release 1.0.1 added both.
- The base's routed slew repair reroutes its few nets over the whole die
  (16 minutes for five nets in run_13).

What the sign-off run did not judge, or judged in part
------------------------------------------------------

The runs of both revisions report these checks as not applicable, with
the reason that ``signoff`` gave:

- ``lock`` (release 1.0 only). That clean clone had no locked copy beside
  it to compare with. From the release 1.0.1 run on, the locked files
  stood beside the clone, and ``lock`` passed.
- ``frozen`` (base only). The base's configuration freezes nothing. The
  ECO's ``[frozen]`` table is judged.
- ``antenna``. The kit has no antenna rules.
- ``rebuilt``. No rebuilt view is listed.
- ``levels``. No macro is a hardened block with a GDS and no netlist.
- ``faults``. No fault is listed for the run.
- ``record`` (record runs only). The figures were written, not compared.

These notes on the passing checks limit what they show:

- DRC. The deck ran on 60 of the die's 297 windows (a new ``--seed``
  draws others). The SRAMs are black boxes taken as their LEF pins, and
  65,296 markers lie in 17 rules that stock blocks break too and are not
  judged.
- LVS. The kit has no LVS deck, so the GDS's metal and vias were traced
  to the cells' pins and no device was extracted. The SRAMs are black
  boxes.
- Equivalence and the RTL comparison compare functional mode only
  (``scan_en`` = 0, ``test_mode`` = 0), and the scan outputs are not
  compared. In the RTL comparison 76 of 18,808 compare points rest on
  20,000 random cycles, not a proof.
- Power. The activity comes from a run without cell delays (no glitch
  power), and the SRAMs' power is only what their Liberty and the stated
  macro power give.
- IR drop is static, with ideal supplies at 13 bump points a rail.
- One set of RC rules serves the slow and the fast corner.
- Crossings are checked for structure only. The shift mode only shifts
  chains and was not searched.
