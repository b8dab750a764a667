ECO revision: routing and timing of the patch
=============================================

Runs of ``make eco-patch`` and the ECO's setup repair on run_13's final
database (base RTL aac2505), after the first patch run (eco_01). Each run
below names the commit of ``eco/eco_patch.tcl`` that it used. All ran on
seven threads beside other work.

Routing the changed nets
------------------------

The first run (eco_01, commit c4c40e7) rerouted only the 161 nets whose
pins changed. The base's final database keeps no global-route guides, the
incremental global route gives guides only to nets whose pins changed, and
the detailed router leaves a net with wires and no guide where it is. After
40 iterations 62 violations were left (51 shorts and 6 end-of-line keep-outs
on M2, 5 shorts on M3), all against wires of unchanged nets that cross the
new cells; the run was stopped at the session's end.

Commit 5dbcecd took every unchanged net whose pins' box spans a new cell
(1,348 nets). Reconnecting a pin gave them no guide (a probe showed that
the incremental global route gives guides only where a net's pins really
change), so the run was stopped before detailed routing. The next try gave
those nets the guides of the base's own global route (``5_1_grt.odb``)
and destroyed their wires: the router went from 6,787 violations to 382 in
two iterations and then stopped with ``DRT-1231`` (no access point for
``u_egress.buffer[2][42]``/SE, a pin of one of the rerouted nets).

Commit 76f4f79 reads the wires of those 1,348 nets and reroutes only the
266 that have a segment on M1 to M3, or a via from those layers, across a
new cell (``eco/wire_cross.tcl``), again within the base's guides. With
the 161 changed nets that made 427 nets. Detailed routing took 23 minutes
and ended with 0 violations (2,061, 522, 87, 9, 9, 1, 0 by iteration), and
the antenna check passed.

Timing of that patch
--------------------

Extracted at SS, the patched block missed setup by 300.1 ps (hold +10.4 ps).
The worst path runs from ``u_walk[0].u_engine.urgent`` through the bank 4
gate into the enqueue request's old cone and on to ``u_ctx_state.occ``:

.. code-block:: text

   u_walk[0].u_engine.urgent/QN (SDFHx1, 19 loads)   slew 302 ps   delay 185.6 ps
   eco_bank4_patch_2/Y (OA222x2_R)                    delay 122.5 ps
   eco_bank4_patch_3/Y (INVx1_R)                      delay  31.2 ps
   eco_bank4_patch_8/Y (OR2x2_R)                      delay  54.9 ps
   hold13113/Y (BUFx2_R, a base hold buffer)          delay  39.5 ps
   ... the base's enqueue cone to occ[53]             slack -300.1 ps

The base's routed repair script (threshold swaps on every failing path)
took it to -28.1 ps with 1,547 swaps, six times the revision's budget of
250 cells, so that result was thrown away. The causes are the weak urgent
flop with 19 loads up to 28 um apart, the slow flavour of the patch gates,
and the patch's three gates in series with a path that had 30 ps of slack
in the base (review row R23).

An estimate on the same parasitics, with the masters changed in timing
only, sized the fix before the next routing run:

.. list-table::
   :header-rows: 1

   * - Change
     - Setup at SS
   * - As routed
     - -300.1 ps
   * - Urgent flops ``SDFHx4`` SLVT, patch gates SLVT (both added cells)
     - -141.4 ps, 637 failing endpoints
   * - Then 141 swaps by failing-path weight (``eco/swap_cone.tcl``)
     - -0.7 ps (over budget with the patch's 109 cells plus 24 flop swaps
       tried first)
   * - Instead: the 12 hold buffers behind the gated requests removed
     - -113.4 ps, hold unchanged at +10.4 ps
   * - Then 128 swaps by failing-path weight
     - +1.2 ps, 237 cells in the budget

Those three changes are in the patch (``eco/config.mk``:
``ECO_URGENT_FLOP``, ``ECO_PATCH_VT``; ``eco/eco_patch.tcl``: the hold
buffers) and in the revision's own repair ``eco/eco_fix.tcl``, which
swaps within what the patch leaves of the 250 cells.

The run of the revision (commit c3fe753)
----------------------------------------

``make eco-patch``, ``eco-fix``, ``eco-final`` and ``eco-gds`` on run_13's
final database, with the patched RTL synthesized by ``make eco-synth``
(49,214 cells). The patch log:

.. code-block:: text

   [INFO FLW-1012] Patch: 109 cells added (9 flops), 9 loads of write and 184 request loads moved
   [INFO FLW-1022] 12 hold buffers behind the patch gates removed: hold11145, hold13377, hold10744, hold13337, hold13113, hold13358, hold11706, hold10988, hold11104, hold12839, hold13435, hold11187
   [INFO FLW-1020] 1345 unchanged nets span a new cell, 266 of them with wires across one
   [INFO FLW-1019] 266 nets with wires across a new cell: 266 routed again within the base's guides, 0 keep their wires
   [INFO FLW-1014] 427 nets to route again

Detailed routing took 19 minutes (2,158, 138, 72, 3, 3, 0 violations by
iteration), and the antenna check passed. The repair (``eco/eco_fix.tcl``,
aiming at 3 ps of setup slack):

.. code-block:: text

   [INFO FLW-1031] Before the repair: setup -128.6 ps, hold 10.3 ps
   [INFO FLW-1032] The patch added, resized or moved 109 cells; 141 of 250 are left for swaps
   (141 swaps by weight: setup -10.5 ps)
   [INFO FLW-1037] Round 0: 72 swaps undone, setup -10.5 ps
   (12 swaps on the paths still failing: setup 0.0 ps)
   [INFO FLW-1037] Round 1: 2 swaps undone, setup 0.0 ps
   [INFO FLW-1037] Round 2: 0 swaps undone, setup 0.0 ps
   [INFO FLW-1033] Repair: 79 threshold swaps; setup 0.0 ps, hold 8.7 ps

The 3 ps aim was not reached: the last failing path has no cell left that
is not SLVT, so the swaps stopped at 0.0 ps. The revision therefore has
no setup margin at SS on the arbitration path (worst endpoint
``u_ctx_state.occ``, from a walk engine's bank request flop through the
bank gate), against +14.5 ps for the base.

Layout around the arbiters
--------------------------

``make eco-image`` (window x 196 to 252 um, y 38 to 72 um), on the
database with the scan fix (below): the ECO's 109 cells in red over the
other cells, with M2 to M4. The right-hand group is
the eight banks' gates and the three engines' counters and flags beside
their request flops, east of the central column; the left-hand group is
the enqueue denial beside enqueue's ``write`` flop.

.. image:: wishram_eco_arbiters.png

Sign-off of the c3fe753 database
--------------------------------

On the database of commit c3fe753:

- ``signoff run signoff/wishram_eco.toml --record -j 8``: ``SIGNOFF PASS
  wishram_eco: 29 passed``; setup +0.016 ps at SS, hold +8.7 ps at FF;
  ``eco_cells`` 188 (109 added, 79 resized, 0 moved), 12 removed, 436 nets
  rerouted; frozen 7 of 7; equiv 6 of 6 against the patched RTL.
- ``signoff run signoff/wishram_eco.toml --release -j 8``: ``SIGNOFF PASS
  wishram_eco: 30 passed; not applicable: antenna, rebuilt, levels,
  faults``.
- ``make check-frozen``: 13 macros and 136,172 grid shapes unchanged;
  ``make check-frozen-bad`` rejected a moved macro and a cut strap.
- ``make check-own-eco``: 5 passed, 1 failed. Four-state, SLVT (14.06%),
  utilization, clock (skew 18.4 ps, insertion 281.3 ps, worst macro 29.4
  ps from the mean) and latency pass. **The scan shift fails**: 207 flops
  (the tails of four chains, from ``u_bank[2].u_arbiter.turn`` on) are on
  no chain, because four scan paths now pass a patch gate. The base had
  hold buffers on the request flops' scan-out; a buffer that fed a scan
  input (alone or beside functional loads) moved to the gated copy with
  the other loads, and the hold-buffer removal then tied those scan
  inputs to the gate. The sign-off run does not trace chains, so only our
  own check saw it.

The fix (commit after e11fced): a buffer that leads only to scan inputs
stays on the flop's own output, and any scan input left on a gated copy
goes back to its flop. On the unrouted patch (``ECO_NETLIST_ONLY=1``)
it moved 181 request loads instead of 184, removed 9 hold buffers instead
of 12, moved one scan input back, and ``make check-scan-shift`` on that
netlist passed: 5,805 flops on 16 chains, none off. The revision was not
routed, repaired or signed off again with the fix, so the signed-off
database above is not releasable, and the timing of the fixed patch is
unmeasured (three more hold buffers stay on the arbitration path, which
had no margin).

The run with the scan fix (commit 0acae84)
------------------------------------------

``make signoff`` in a clean clone at commit 0acae84, whose base stages
were skipped by their content keys (the base was built there from an
empty ``build/`` at commit 5dbcecd, run record release_1_0), ran the
ECO's stages on the base that it had built. Eight threads, beside other
work. The patch log:

.. code-block:: text

   [INFO FLW-1012] Patch: 109 cells added (9 flops), 9 loads of write and 181 request loads moved
   [INFO FLW-1022] 9 hold buffers behind the patch gates removed: hold13377, hold10744, hold13337, hold13113, hold11706, hold10988, hold11104, hold12839, hold13435
   [INFO FLW-1023] 1 scan inputs moved back from a gated copy to their flop
   [INFO FLW-1019] 270 nets with wires across a new cell: 270 routed again within the base's guides, 0 keep their wires
   [INFO FLW-1014] 431 nets to route again

Detailed routing took 16 minutes and ended with 0 violations. The three
hold buffers that now stay (hold11145, hold13358, hold11187) feed scan
inputs only, so they sit off the arbitration path, and the patch came out
10 ps better than at c3fe753 before the repair:

.. code-block:: text

   [INFO FLW-1031] Before the repair: setup -118.9 ps, hold 9.5 ps
   [INFO FLW-1032] The patch added, resized or moved 109 cells; 141 of 250 are left for swaps
   [INFO FLW-1037] Round 0: 75 swaps undone, setup -1.6 ps
   [INFO FLW-1037] Round 1: 1 swaps undone, setup 1.2 ps
   [INFO FLW-1033] Repair: 69 threshold swaps; setup 1.2 ps, hold 9.5 ps

.. list-table:: Arbitration paths at SS, worst setup slack
   :header-rows: 1

   * - Database
     - Setup
     - Hold (FF)
     - Cells added, resized, moved
     - Removed
   * - Base (run_13, rebuilt by ``make base``)
     - +14.5 ps
     - +9.1 ps
     - 
     - 
   * - ECO patch, before the repair
     - -118.9 ps
     - +9.5 ps
     - 109, 0, 0
     - 9
   * - ECO after ``eco/eco_fix.tcl`` (sign-off)
     - +1.2 ps
     - +9.1 ps
     - 109, 69, 0 (178 of 250)
     - 9

The worst path is still the one named above (a walk engine's bank request
through the bank gate into enqueue's cone to ``u_ctx_state.occ``), so the
ECO revision keeps a margin of only 1.2 ps at SS on it. The repair's 3 ps
aim was again not reached.

In that run the base's release sign-off passed (``SIGNOFF PASS wishram:
28 passed``), ``make check-own-eco`` passed 6 of 6 (the scan shift: 5,805
flops on 16 chains, none off), the grant check passed 12 of 12 runs,
``make check-frozen`` passed (13 macros, 136,172 grid shapes unchanged)
and the views passed 41 of 41 on both revisions. The ECO's release run
failed two checks: ``frozen`` (``3 frozen.except names that match no
change: hold11145, hold13358, hold11187``, since the configuration still
listed the twelve buffers of c3fe753) and ``record`` (``eco_cells 178,
recorded as 188``; ``eco_cells_removed 9, recorded as 12``). Both were
records of the earlier database: the next commit lists the nine buffers,
and a record run wrote the new figures (run record release_1_0).

