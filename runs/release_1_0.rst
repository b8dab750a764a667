Release 1.0 runs
================

Release 1.0 holds both revisions. One ``make signoff`` in a clean clone
built the ECO revision on the base, wrote the views of both, and ran both
sign-offs with the release bars and our own checks. Every figure below
comes from that run unless another run is named.

The clean build
---------------

A clean clone of the repository, with ``build/`` a link to an empty
folder, ran ``make base`` at commit 5dbcecd from 17:36 to 19:56 on
2026-12-24 (eight threads, beside other work): every base stage was built,
and each stage's content key was stamped. No later commit changes an input
of a base stage, so each later ``make base`` in that clone found every key
unchanged and skipped all eight stages.

On that base, the clone ran:

- At commit 76f4f79, ``signoff run signoff/wishram.toml --record -j 8``:
  SIGNOFF PASS, 27 passed. Its figures are the ``wishram`` rows of
  ``runs/signoff.csv``.
- At commit 0acae84, ``make signoff`` (23:01 to 00:44 on 2026-12-24/25).
  The base passed with the release bars and every own check passed, and
  the ECO revision was built with the scan fix for the first time. Its
  release run failed ``frozen`` and ``record`` on the configuration and
  records of the earlier ECO database (run record eco_02), which commit
  d9bb1f1 corrected.
- At commit d9bb1f1, in a second clone with a copy of that build (the ECO
  stages' inputs are the same at both commits),
  ``signoff run signoff/wishram_eco.toml --record -j 8``: ``SIGNOFF PASS
  wishram_eco: 28 passed``. Its figures are the ``wishram_eco`` rows of
  ``runs/signoff.csv`` (commit fbe89ff). The same clone ran ``make
  check-eco-grants-bad``, which failed the ECO bench on the base RTL as it
  must.

The release run
---------------

The clone at commit fbe89ff ran ``make signoff`` from 01:01 to 02:46 on
2026-12-25, on eight threads with other work on the remaining cores.
``make base`` skipped all eight base stages by their keys, and ``make
eco-revision`` built the ECO revision again from the source patches and
the base's final database. The patch and repair logs were the same as in
the run at 0acae84 (109 cells added, 9 hold buffers removed, setup -118.9
ps before the repair and +1.2 ps after 69 swaps). ``make views`` then
wrote both revisions' views, and ``make signoff-checks`` gave:

.. code-block:: text

   SIGNOFF PASS wishram: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wishram_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   EXIT 0

.. list-table::
   :header-rows: 1

   * - Check
     - ``wishram``
     - ``wishram_eco``
   * - ``signoff run ... --release -j 8``
     - PASS, record 35 of 35
     - PASS, record 40 of 40, frozen 7 of 7
   * - Setup at SS, hold at FF
     - +14.5 ps, +9.1 ps
     - +1.2 ps, +9.1 ps
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ECO cells (added, resized, moved), removed, nets rerouted
     - 
     - 178 (109, 69, 0), 9, 435
   * - ``make check-own`` / ``check-own-eco``
     - 6 of 6
     - 6 of 6
   * - Scan shift
     - 16 chains
     - 16 chains, 5,805 flops
   * - SLVT share
     - 13.74%
     - 14.04%
   * - Clock skew and insertion at SS (own)
     - 18.4 ps, 281.2 ps
     - 18.4 ps, 281.4 ps
   * - ``make check-eco-grants``
     - 
     - 12 of 12 runs
   * - ``make check-frozen``
     - 
     - 13 macros, 136,172 grid shapes unchanged
   * - ``make check-views``
     - 41 of 41
     - 41 of 41

``lock`` is not applicable in a clone, which has no locked copy beside
it; the working tree's ``signoff lock`` passes. Antenna is not applicable
because the kit has no antenna rules (README, What the sign-off run did
not judge).

After that run, the same clone ran the damaged-input tests on this build:
``make check-frozen-bad`` (a moved macro and a cut strap, both rejected),
``make check-views-bad`` (six damaged views, each rejected on its line)
and ``make check-own-bad`` (seven bad inputs to our own checks, each
rejected), all ending with exit status 0.

Release run from an empty build
-------------------------------

A fresh clone at commit 169fe77, with ``build/`` a link to an empty
folder, ran ``make signoff`` from 04:08 to 08:19 on 2026-12-25, pinned to
eight cores with other work on the rest. It built every base stage (2 h
13 min to the GDS), then the ECO revision, the views of both and every
check, and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS wishram: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wishram_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff EXIT 0

Record 35 of 35 and 40 of 40, frozen 7 of 7, ``check-own`` and
``check-own-eco`` 6 of 6 each (scan shift of 16 chains on both),
``check-eco-grants`` 12 of 12 runs, ``check-frozen`` (13 macros, 136,172
grid shapes unchanged) and ``check-views`` 41 of 41 on each revision all
passed. Setup at SS was +14.5 ps for the base and +1.2 ps for the ECO
revision, as in the run above. The base's and the ECO revision's final
netlists and DEF files are byte-identical to those of the clone that ran
the release above, so that run's figures stand for this one too.
Afterwards, from 08:24 to 08:33, the same clone ran ``make
check-frozen-bad``, ``make check-views-bad`` and ``make check-own-bad`` on
that build. Each rejected every damaged input (15 in all: 2, 6 and 7) and ended with
exit status 0.

The commits after 169fe77 add the ECO bench test ``urgent_pointer_turned``
and the proof of review mutant 7 (run record review_seed_2), and change
docs. The ECO bench change alters no stage input. At commit 0a7b7de, a
record run of the ECO revision with the new bench on a copy of the
release build (``signoff run signoff/wishram_eco.toml --record -j 7``,
05:13 to 05:41) passed with 28 checks, bench 12 of 12 runs, mutants 29 of
30 (control 20 of 20), and wrote every ``runs/signoff.csv`` figure
unchanged. Then the clone of the release run above, at commit 92bb00c, ran
``make signoff`` again from 05:47 to 07:52 on seven cores. It skipped the
eight base stages by their keys, rebuilt the ECO revision (again
byte-identical), and passed everything that the run from empty passed:
``SIGNOFF PASS wishram: 28 passed`` and ``SIGNOFF PASS wishram_eco: 29
passed`` with the release bars, record 35 of 35 and 40 of 40, own checks
6 of 6 on each, grants 12 of 12, frozen items unchanged and views 41 of 41
on each.
