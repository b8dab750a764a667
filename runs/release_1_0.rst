Release 1.0 runs
================

Base revision ``wishram``
-------------------------

A clean clone of the repository at commit 5dbcecd, with ``build/`` a link
to an empty folder, ran ``make base`` from 17:36 to 19:56 on 2026-12-24
(eight threads, beside other work): every stage was built, and each
stage's content key was stamped. The clone was then moved to commit
76f4f79, whose later commits change no input of a base stage: ``make
base`` found every key unchanged and skipped all eight stages. On that
build:

- ``signoff run signoff/wishram.toml --record -j 8``: SIGNOFF PASS, 27
  passed; not applicable: lock (no locked copy beside the clone), frozen,
  antenna, rebuilt, levels, faults, record. Its figures are the
  ``wishram`` rows of ``runs/signoff.csv`` (signoff writes them with
  ``--record``; the file was copied from the clone unchanged).
- ``signoff run signoff/wishram.toml --release -j 8``: ``SIGNOFF PASS
  wishram: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults`` (the record check compared 35 figures and passed).
- ``make check-own``: 6 passed, 0 failed (four-state reset, scan shift of
  16 chains, SLVT 13.74%, utilization 49.87%, clock skew 18.4 ps and
  insertion 281.2 ps with every macro clock within 29.5 ps of the register
  mean, report to retransmission 8 cycles).

The final figures equal run_13's: setup +14.5 ps at SS, hold +9.1 ps at
FF, 52,505 placed cells, 396,043 um of wire, 69.3 mW, IR drop 2.41%, die
area 26,595.09 um2 against the outline goal of 26,590 to 26,600.

ECO revision ``wishram_eco``
----------------------------

Built by ``make eco-revision`` in the working build from run_13's final
database at commit c3fe753 (run record eco_02), not in a clean checkout.

- ``signoff run signoff/wishram_eco.toml --record -j 8``: ``SIGNOFF PASS
  wishram_eco: 29 passed``; its figures are the ``wishram_eco`` rows of
  ``runs/signoff.csv``.
- ``signoff run signoff/wishram_eco.toml --release -j 8``: ``SIGNOFF PASS
  wishram_eco: 30 passed; not applicable: antenna, rebuilt, levels,
  faults`` (record 40 of 40).
- ``make check-own-eco``: 5 passed, 1 failed: the scan shift (207 flops
  off the chains; run record eco_02). ``make check-views``: 41 of 41 on
  both revisions' views.

So release 1.0 holds the base revision only. The ECO revision passes the
sign-off command but fails our own scan check on this database, and its
fix has not been through routing and sign-off.
