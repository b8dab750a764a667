Review draw: DRC windows and mutants of seed 2
==============================================

The sign-off run judges the DRC deck on 60 of the die's 297 windows and
draws 30 mutants of all the RTL and 20 of the control logic, both from
seed 1. On the release build of commit fbe89ff (run record release_1_0)
we drew other windows and mutants with

.. code-block:: text

   signoff run signoff/NAME.toml --only drc,mutants --seed 2 -j 4 --out ...

for each revision, side by side on seven cores each (03:09 to 03:28 on
2026-12-25). Neither run is a sign-off, and neither changes a record.

.. list-table::
   :header-rows: 1

   * - Check
     - ``wishram``
     - ``wishram_eco``
   * - DRC, 60 other windows
     - pass (258 rules; 63,826 markers in 18 rules that stock blocks
       break too, not judged)
     - pass (258 rules; 63,857 such markers)
   * - Mutants, all
     - 30 of 30 (2 others proved equivalent)
     - 28 of 30 (1 other proved equivalent); 2 survive
   * - Mutants, control
     - 20 of 20
     - 20 of 20 (one counted as caught by a hang)

The two survivors of the ECO draw:

.. code-block:: text

   7  free_unit.sv:195: u_free.next_delivered[0] stuck at 1 in 'next_delivered > 7'(i)',
      in the logic of u_free.next_slots
   24 bank_arbiter.sv:62: u_bank[2].u_arbiter.turn[1] stuck at 0 in 'walk_active & turn',
      in the logic of u_bank[2].u_arbiter.later

Mutant 24 drops engine 1 from the walks at or after the pointer at bank
2, so with the pointer after engine 0 and engines 1 and 2 urgent in the
same cycle, engine 2 is granted first. The ``urgent_pointer`` run grants
one walk alone first and then has the other two meet, and its roles never
set up that case.

The ECO bench now has a second test in the seed 4 run,
``urgent_pointer_turned``. At each bank k, with enqueue writing k every
cycle, it drives three rounds whose walks hit only in bank k. In the
first, a lone urgent walk at k is granted, and then two walks (one from
k - 1, one at k) turn urgent there together. In the second, a third walk
stays off k while two such walks meet, and in the third only the two
walks run. The test identifies the engine of each walk from the rise of
its ``WALK_CHECKS_n`` register and asserts the retransmission order that
the ECO revision's grant rules give for that pointer: the first urgent
walk at or after the pointer, the pointer moving past each granted walk.
When each walk goes to the lowest idle engine, as in this RTL, the pairs
meet on engines 1 and 2 with the pointer at engine 1, on engines 1 and 2
with it at engine 0, and on engines 0 and 1 with it at engine 0. The
interface does not fix which engine takes a walk, so the test asserts the
rule for whichever engines it finds. It adds 6,424 cycles to the seed 4
run.

On scratch copies of the ECO source (not part of any record), mutant 24
made by hand fails it:

.. code-block:: text

   ERROR cycle 1421: urgent_pointer_turned bank 2 lone: retransmissions from engines 0 2 1, expected 0 1 2

The same pointer bit held at 0 or 1 fails it at every bank, and so does
``turn[2]`` held at 1. ``turn[2]`` held at 0 and ``turn[0]`` held at 1
were already caught by ``urgent_pointer``. ``turn[0]`` held at 0 still
passes both tests. It acts only between a core reset and a bank's first
walk grant, and the interface does not say where the pointer starts after
a reset. A scratch mutation run of the new bench with ``--seed 2`` caught
mutant 24 (all 29 of 30, control 20 of 20, the other being mutant 7), and
with seed 1 gave the release's figures (all 29 of 30, control 20 of 20).

Mutant 7 is equal to the RTL, and a proof now shows it. The loop on
line 195 unrolls into eight comparisons of ``next_delivered`` with the
constants 0 to 7, and the mutation list names one of them. In the mutated
netlist of that draw the bit is held at 1 only where the comparison is
with 1:

.. code-block:: text

   assign _02260_ = { _02245_[6:1], _04638_ } > 1'h1;
   assign _04638_ = _02245_[0] | _04796_[7];

For any 7-bit unsigned value, ``{x[6:1], 1} > 1`` holds exactly when
bits 6 to 1 are not all zero, which is when ``x > 1``. The sign-off's own
proof of this mutant ran out of its time limit, which is why the draw
counts it as surviving. ``make check-mutant-equiv`` now also runs
``tests/mutant_equiv.sh`` with ``MUTANT=7`` on the ECO copy of
``rtl/free_unit.sv``. The copy rewrites line 195 as
``(i == 1 ? {next_delivered[6:1], 1'b1} : next_delivered) > 7'(i)``, and
the script fails unless the RTL has eight unsigned 7-bit ``$gt`` cells on
that line with pin A on ``next_delivered`` and the copy changes pin A of
exactly one of them. On the working tree of commit 169fe77 with the new
script, the target took 6 s for both proofs and printed:

.. code-block:: text

   pin A of the mutated comparison: { \next_delivered [6:1] 1'1 }
   MUTANT EQUIV PASS: mutant 7 equals free_unit, 907 of 907 $equiv cells proven (907 by equiv_simple, 0 by equiv_induct)

The mutated cell's pin B is ``7'0000001``, read from the dump in the
check's folder. ``make check-mutant-equiv-bad`` holds bit 0 at 1 in all
eight comparisons (``MUTANT=7bad``). That fault is real: with an even
delivered count the free unit can move to a bearer and free its first
undelivered slot. The proof must reject it, and did:

.. code-block:: text

   Of those cells 903 are proven and 4 are unproven.
   \next_slots_gold [6] \next_slots_gate [6]
   \next_slots_gold [4] \next_slots_gate [4]
   \next_slots_gold [2] \next_slots_gate [2]
   \next_slots_gold [0] \next_slots_gate [0]
   MUTANT EQUIV FAIL: mutant 7bad, 4 $equiv cells unproven (see build/check/mutant_equiv_7bad/equiv.log)

The bench already catches that broader fault. Built with it, the seed 12
run of the base bench fails in ``payload_done`` (``free_ptr 000000 is not
a retained pointer``), and so does the ECO bench's (``free_ptr 000185``).
Those two runs were made on scratch copies and are not part of any
record.

Both survivors of the draw are now settled, mutant 24 by a test and
mutant 7 by a proof. The ECO revision's record run with the new bench is
named in the README.
