Equivalence proof of mutant 21
==============================

The mutation run lists mutant 21 as surviving:

.. code-block:: text

   rtl/rpt_unit.sv:270: u_rpt.sel_start[2] stuck at 1 in 'sel_start < 6'd32',
   in the logic of u_rpt.cut_low (Yosys's $lt, pin A, bit 2 of 6)

``sel_start`` is the selected range start in R3, in offsets from the base
plus 31, and 6 bits wide. For any 6-bit unsigned value, ``sel_start < 32``
holds exactly when bit 5 is clear, because bits 4 to 0 add at most 31. The
comparison therefore never reads bit 2, and holding that bit at 1 cannot
change ``cut_low``. The other uses of ``sel_start`` on lines 270, 271 and 275
keep the real bit.

We also checked that the comparison is the one the mutation list names.
The condition of ``?:`` is self-determined, so the 7-bit result does not
widen it, and both operands are 6-bit unsigned. Yosys builds one ``$lt``
for line 270 with ``A_WIDTH`` 6, ``B_WIDTH`` 6, both unsigned, pin A on
``sel_start`` and pin B at ``6'b100000``.

Proof
-----

``tests/mutant_equiv.sh`` copies ``rtl/rpt_unit.sv`` and the package into
``OUT`` (default ``build/check/mutant_equiv``) and rewrites the comparison
on line 270 alone, as
``{sel_start[5:3], 1'b1, sel_start[1:0]} < 6'd32``. The script fails unless
the copy differs from the RTL on that line only, the original ``$lt`` has
the widths above, and the mutated ``$lt`` has pin A
``{ \sel_start [5:3] 1'1 \sel_start [1:0] }``. Both copies are read with
``read_slang`` and compared with ``equiv_make``, ``equiv_simple``,
``equiv_induct`` and ``equiv_status -assert``. A failed or undecided proof
prints FAIL and exits with 1.

On the working tree of commit 55fb906 with the new script,
``OUT=/var/cache/wishram/h_ci/mutant_equiv tests/mutant_equiv.sh`` took
1.5 s and printed:

.. code-block:: text

   270c270
   <   assign cut_low = sel_start < 6'd32 ? 7'd32 : {1'b0, sel_start};
   ---
   >   assign cut_low = {sel_start[5:3], 1'b1, sel_start[1:0]} < 6'd32 ? 7'd32 : {1'b0, sel_start};
   pin A of the mutated comparison: { \sel_start [5:3] 1'1 \sel_start [1:0] }
   MUTANT EQUIV PASS: mutant 21 equals rpt_unit, 908 of 908 $equiv cells proven (908 by equiv_simple, 0 by equiv_induct)

``equiv_simple`` proves every cell on its own, so the mutant is
combinationally equivalent to the RTL and no reachable-state reasoning is
needed. ``equiv_induct`` still runs and found nothing left to prove.

A change that must fail
-----------------------

``MUTANT=bad`` holds bit 5 at 1 instead. The comparison is then always
false and ``cut_low`` becomes ``sel_start`` for a range that starts at or
before the delivered SN, where the RTL cuts it at the base plus one (offset
32). The frontend folds the mutated comparison to a constant, so the script
expects no ``$lt`` on line 270 of that copy. When a proof fails, the script
also searches the first 10 cycles after reset (``tests/mutant_trace.ys``,
unreset registers at zero in both copies) for a beat on which
``range_valid`` or ``commit_accepted`` differ.
``OUT=/var/cache/wishram/h_ci/mutant_equiv_bad MUTANT=bad tests/mutant_equiv.sh``
took 10 s, exited with 1 and printed:

.. code-block:: text

   the mutated comparison is folded to a constant
     Of those cells 884 are proven and 24 are unproven.
   \commit_accepted_gold [5] \commit_accepted_gate [5]
   ...
   \range_entry_gold [4] \range_entry_gate [4]
   cycle 8 commit_accepted: gold 0, mutant 8
   cycle 8 range_valid: gold 0, mutant 1
   MUTANT EQUIV FAIL: mutant bad, not equivalent, outputs differ within 10 cycles of reset (see /var/cache/wishram/h_ci/mutant_equiv_bad/trace.log)

The 24 unproven cells are ``cut_low``, ``skip``, ``accept``,
``range_valid``, ``range_entry`` (the last offset) and ``commit_accepted``.
In the trace the bad mutant accepts a range of 8 SNs that the RTL cuts away
entirely.

Not checked here: the proof covers ``rpt_unit`` alone, which ``wishram``
instantiates without parameters. Mutants 20, 92, 99 and 103 were not
looked at.
