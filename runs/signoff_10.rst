Whole sign-off run on the routed block
======================================

``signoff run signoff/wishram.toml -j 8 --record`` on the final database,
GDS and netlist of run_09. A first whole run (without the crossing and
``[[allow]]`` entries) failed structure on the specified zero bit
``egr_data[71]`` and the reserved input bits, and crossings on the eight
unlisted reset and handshake crossings. With those listed, the second run
gave:

.. code-block:: text

   OPEN  slack        34 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  rtl          5 of 6 items passed
   SIGNOFF OPEN wishram (not signed off): 24 passed; open: rtl, ir, slack, clocks

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause as read from the reports
   * - hold/func/SS, hold/shift/SS
     - -0.7 ps
     - ``scan_in[6]`` through its port buffer to ``u_ctx_state.pend[313]/SI``;
       the flow's margin of 15 ps was used up by extraction
   * - slew/func/TT, slew/shift/TT
     - 79.6 ps against 60 ps
     - 12 clock pins of one walk engine's hit queue on a long leaf
   * - drop/VDD, drop/VSS
     - 3.29% and 3.15%
     - worst at ``u_list_even`` in the central column, with 26 bump pins on
       M9
   * - registers (rtl)
     - 64 differ, 32 unmatched
     - all in ``u_reg_file.count``; not diagnosed

Setup slack is +4.6 ps, power 69.3 mW on the workload at 1.25 ns, 381,910 um
of signal wire, and DRC, LVS, routing, gatesim, equivalence, bench,
coverage and mutants pass. Each open item stands in ``signoff/pending``.
The own checks of ``make check-own`` were run on the same build; their
results are in the closing lines of that target's output and were not
judged by ``signoff``.
