Release 1.0.1 runs
==================

Release 1.0.1 keeps both layouts of release 1.0 and changes the hand-off
views, the specification, the benches, CI and the records. One ``make
signoff`` in a fresh clone judged both revisions. Every figure below
comes from that run unless another run is named.

Function record runs
--------------------

The benches of both revisions gained ``reset_arbiters`` (the arbiters'
pointers after a core reset) and ``contended_walk`` (every read of a walk
contended) at commit 5befd8f. On a copy of the release 1.0 build, at that
commit, ``signoff run signoff/wishram.toml --only
lock,design,bench,coverage,mutants,gatesim --record -j 4`` and the same
for ``wishram_eco`` (after ``make eco-source``) ran from 12:11 to 12:42 on
2026-12-25. Both ended ``SIGNOFF PARTIAL`` with 6 checks passed and
``record`` not applicable (the figures were written). Bench 16 of 16
items, coverage 100% of lines and branches, gate simulation 24 of 24,
mutants 29 of 30 with control 20 of 20 on each revision; the survivor is
mutant 21, which is proved equal to the RTL. Only the five
``contended_walk`` figures of each revision were new in
``runs/signoff.csv``; every other figure was written unchanged.

.. list-table:: ``contended_walk``, seed 3
   :header-rows: 1

   * - Figure
     - ``wishram``
     - ``wishram_eco``
   * - Longest run of denials over every read
     - 62
     - 3
   * - First retransmission after the beat (cycles)
     - 53
     - 11
   * - Share of reads that were denied at least once
     - 0.5000
     - 0.5000
   * - Walk check rate
     - 0.0444
     - 0.4211
   * - Enqueue rate
     - 0.9626
     - 0.6923

The base's figures are recorded without a bar. Its longest wait is set
by the bench's source, which runs out of bearers for one bank after about
62 cycles without deliveries, and not by the design. Denials before each
of the eight reads were the same in every trial: ``45 62 62 3 0 0 0 0`` in
the base and ``3 0 3 0 3 0 2 0`` in the ECO revision.

The hand mutations of the round-robin pointer (``turn[0]`` held at 0,
on scratch copies of the RTL) failed ``reset_arbiters +seed=5``: 24
cases with the bank arbiter mutated and 3 with the FIFO writer mutated,
in each revision.

The release run
---------------

A fresh clone at commit deda312, with ``build/`` a copy of release 1.0's
build from an empty folder (the base stages and their stamps only; the
ECO revision, views, sign-off and check folders removed), ran ``make
signoff`` from 13:22 to 15:38 on 2026-12-25, pinned to eight cores with
other work on the rest. ``make base`` skipped all eight base stages by
their keys. ``make eco-revision`` built the ECO revision again from the
source patches and the base's final database (13:23 to 14:21), with the
same patch and repair as before (109 cells added, 9 hold buffers
removed, 69 threshold swaps, setup +1.2 ps). ``make views`` wrote both
revisions' views (14:21 to 14:36), and ``make signoff-checks`` gave:

.. code-block:: text

   SIGNOFF PASS wishram: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wishram_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   EXIT 0

The locked files stood beside the clone, so ``lock`` was judged and
passed. The base's sign-off ran from 14:36 to 14:58 and the ECO's from
15:04 to 15:26.

.. list-table::
   :header-rows: 1

   * - Check
     - ``wishram``
     - ``wishram_eco``
   * - ``signoff run ... --release -j 8``
     - PASS, record 40 of 40
     - PASS, record 45 of 45, frozen 7 of 7
   * - Setup at SS, hold at FF
     - +14.5 ps, +9.1 ps
     - +1.2 ps, +9.1 ps
   * - Power (TT, workload), IR drop
     - 69.33 mW, 2.41%
     - 69.36 mW, 2.41%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ECO cells (added, resized, moved), removed, nets rerouted
     -
     - 178 (109, 69, 0), 9, 435
   * - ``make check-own`` / ``check-own-eco``
     - 6 of 6, scan shift of 16 chains
     - 6 of 6, scan shift of 16 chains
   * - ``make check-eco-grants``
     -
     - 12 of 12 runs
   * - ``make check-frozen``
     -
     - 13 macros, 136,172 grid shapes unchanged
   * - ``make check-views``
     - 47 of 47
     - 47 of 47

The base's and the ECO revision's final netlists (``6_final.v``) and DEF
files are byte-identical to those of the release 1.0 build from an empty
folder at commit 169fe77.

Views
-----

Each Liberty session logs the worst slack twice, with the SDC's derates
and with the derated delays read back, and they agree at every corner
(base at SS: setup 14.51 ps, hold 15.49 ps both ways). The base's SS, TT
and FF models, abstract and netlist are byte-identical to those written
in a trial of the same scripts on the release 1.0 build.

``make check-views`` passed 47 of 47 items on each revision. The own
timing agreed with the models within 0.001 ps at every corner, and the
derates moved its figures by 7.1 to 34.3 ps at SS, 5.0 to 25.0 ps at TT
and 3.9 to 19.8 ps at FF. Worst rule margins of the base:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
   * - SS
     - 55.6 ps (``free_ready``)
     - 15.6 ps (``scan_in[14]``)
     - 144.7 ps (``egr_data[70]``)
   * - TT
     - 185.7 ps (``free_ready``)
     - 13.6 ps (``scan_in[14]``)
     - 291.2 ps (``egr_data[70]``)
   * - FF
     - 252.5 ps (``free_ready``)
     - 9.8 ps (``scan_in[7]``)
     - 373.0 ps (``egr_data[70]``)

The input hold rule first took the model's earliest register arrival.
With OCV that fell 0.6 ps short on ``scan_in[14]`` at SS, since the
earliest register arrival (207.1 ps) lies 16 ps before the early arrival
of the budget's reference register. The rule now reads the reference
register's early arrival from the own timing, which is where the budget
counts from, and the top-level STA in the same check gives the same
margins. The setup rules still take the worse end of the register
arrivals.

After that run, the same clone ran the damaged-input tests on its build.
``make check-views-bad`` (14:31 to 14:54, beside the sign-off runs) rejected
each of eight damaged views on the line that names it: a renamed LEF pin,
a renamed macro, a pin dropped from the TT model, a slow ``egr_valid`` arc
at SS, an unknown arc type, another outline in the other revision's
abstract, an SS model written without the derates (the SS OCV item failed
with a largest difference of 33.9 ps, on the egress clock-to-output, and
every other item passed) and a TT model without supply pins (the TT
supply item failed). ``make check-frozen-bad`` (a moved macro and a cut
strap) and ``make check-own-bad`` (seven bad inputs to our own checks)
rejected each of their inputs (15:05 to 15:10). All three ended with exit
status 0.

CI
--

A fresh clone of commit 58a6c53 ran ``.ci/run`` with an empty HOME from
13:42 to 14:06 on 2026-12-25, on seven pinned cores beside the release
run: "9 passed, 0 failed, 0 not run" in 23:49.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min:s)
   * - Synthesis
     - 4:32
   * - Floorplan
     - 2:46
   * - Function checks, beside synthesis and the floorplan
     - 8:03
   * - Placement (starts after the function checks)
     - 13:36
   * - of which global placement
     - 8:50
   * - Placed checks, all five at once
     - 2:10

After the records were committed, a fresh clone of commit 1ea4e1c ran
``.ci/run`` with an empty HOME from 15:42 to 16:03, on seven pinned cores
with no other run on the machine: "9 passed, 0 failed, 0 not run" in
21:01 (synthesis 4:45, floorplan 2:19, function checks 8:08, placement
11:15 with global placement 7:03, placed checks 1:38).

Not run
-------

No whole sign-off was run with ``--record``: the layouts are those of
release 1.0, and the release runs compared every recorded figure. The
``make signoff`` did not rebuild the base from an empty folder; release
1.0's run did, with the same stage keys.
