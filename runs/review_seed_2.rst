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
engine 1 alone first and then has engines 0 and 2 meet, so it never sets
up that case. A second pass of the same run with the roles turned (the
lone walk on engine 0, then walks on engines 1 and 2 that meet) would
check it; it is not written yet.

Mutant 7 makes the free unit's look-ahead for the next bearer count one
more delivered slot when the count is even. We have not worked out
whether that can change a returned pointer or only the order in which the
free unit visits bearers, so no test or proof exists yet.

Both stay open. The seed 1 draws of the release runs caught every mutant
but the proved mutant 21.
