Metal-only ECO on base 1.1: second and third attempts
====================================================

These runs put the walk-urgency change on base 1.1, the base with spares
and hook gates. The base was built by ``make base`` from an empty
``build/`` in a fresh clone of commit 2ffb46b on eight pinned threads
(63 min to its GDS, on a machine about twice as fast as the one of the
earlier records); its scripts are those of release 1.1 since. Its record
run (``signoff run signoff/wishram.toml --record``, committed in
``runs/signoff.csv`` at ecd1420) ended ``SIGNOFF PASS`` with setup
+5.1 ps at SS and hold +3.2 ps at FF.

Base 1.1
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Result
   * - Synthesis, floorplan
     - 2:04, 1:44
     -
   * - Global placement with spares (``3_3``)
     - 4:57
     - 691 spares with 63 tie cells, 108.1 um2, 1.42% of 48,691
       instances; 16 hook gates
   * - Resizing, detailed placement and scan stitch
     - 1:22, 1:45
     - 16 chains of 388 or 389 flops and one of 75
   * - Clock tree with its repair
     - 4:07
     - setup +16.2 ps, hold +14.9 ps (flow estimate)
   * - Global route with its repair
     - 7:11
     - setup +10.3 ps, no overflow (flow estimate)
   * - Detailed route
     - 23:00
     - 19,167 violations in the first pass, 0 after the sixth
   * - Routed repair (extraction, slew, threshold swaps)
     - about 9
     - slew: 1 net within the margin, split by 6 buffers and routed
       again; setup -1.2 ps before 11 threshold swaps, +5.1 ps after;
       hold +10.0 ps (flow, extracted)

``make spare-report`` on the placed base printed the spares by master,
by field group and by region, with the window densities (arbiters 52.5 to
57.6%, limit 60%) and the field's distances to its points (at most
2.6 um); ``runs/wishram_place.png`` (``make place-image``) marks them.

Second attempt: the pin access fix
----------------------------------

Commit cf48798 clears the stored pin access before the router works
beside the held clock nets (cause and test in run record eco_04). With it,
``make eco-patch eco-fix eco-final eco-gds`` at commit f3846a7 (the
bracket fix of the hook gates' tied-input test on top) ran from 00:38 to
01:00. The patch took 92 spares (17 of them flops), tied the 16 hook
gates' second inputs to the banks' urgent terms, and took 21 hold
buffers behind the patch gates out of function with their inputs tied.
161 nets were routed again beside 562 held clock nets (46,609 shapes);
the router went from 588 violations to 2 shorts on M2 that stayed for
50 iterations and then to none, in 13:04, and wrote its database without
a crash. No antenna violation.

Extracted timing of the routed change (``eco/eco_fix.tcl``): setup
-34.5 ps at SS, TNS -1.90 ns, hold +9.7 ps at FF, and three pins over the
320 ps slew limit. Reading the paths:

- Every one of the 151 failing endpoints started at
  ``u_enq.bank_request[4]``. The enqueue patch's input inverter for each
  bank sits in the enqueue field at x = 208 um, 22 um west of the request
  flops, and was wired to the flop's ``QN``. That flop is an ``SDFHx1``;
  its output load went from 0.5 fF (one hold buffer) to 6.2 fF, its delay
  from 59.0 to 96.2 ps and its slew from 20 to 86 ps, and the hold buffer
  after it from 30.7 to 49.6 ps. The path through ``hook_enq_request_4``
  to ``u_ctx_state.occ[380]`` went from +23.6 ps in the base to -34.5 ps;
  every enqueue hook lost 44 to 58 ps, every free hook 1 to 10 ps.
- The three slew misses were the engine patches' ``OR2`` inputs, wired to
  ``core_rst`` at its root: the reset synchroniser's output at x = 73 um,
  160 um from the engines, now with 39 fF of wire.

Third attempt: taps where the nets already run
----------------------------------------------

Commit 1f05970 takes each engine's reset from the buffered copy of
``core_rst`` whose pins pass nearest to the engine, and each enqueue
request behind the buffer that the base already hangs on the request
flop's output, so the flop keeps its base load.
With ``make eco-patch eco-fix eco-final eco-gds`` at 1f05970 (01:08 to
01:32; detailed route 13:25), the three engines took their reset from
``net9377``, a buffer's output beside them, and the enqueue requests came
from the hold buffers' outputs. The router went from 546 violations to
none, and the extracted timing was setup -2.3 ps at SS (one endpoint
below +3 ps), TNS -2.3 ps, hold +9.8 ps at FF, with no pin over the slew
limit. The enqueue hooks were back within 1 to 4 ps of the base where the
hook gate sits on the flop's output (banks 0 to 3 and 7): the hold buffer
there drives only the new wire. Where the hook gate sits behind the hold
buffer (banks 4 to 6), that buffer now drives the hook and the 22 um wire,
and bank 4 fell from +23.6 to -2.3 ps, bank 5 from +42.4 to +26.4 ps and
bank 6 from +66.5 to +40.9 ps.

Fourth attempt: a repeater beside those buffers
-----------------------------------------------

Commit 08e393a puts a spare repeater within 10 um of such a buffer on the
way to the enqueue field: the ``BUFx4f`` of spread cluster 27 (6.5 um from
bank 4's hold buffer), or else two ``INVx4`` in a row. Bank 4 took the
``BUFx4f``, bank 5 the two ``INVx4`` of the same cluster, and bank 6, with
no spare repeater left within reach, kept the tap of the third attempt.

``make eco-patch eco-fix eco-final eco-gds`` at 08e393a ran from 01:30 to
01:53 (it started while the third attempt's GDS stage was finishing; its
patch, route and later stages wrote their own databases after that run
ended). The patch took 95 spares (17 flops) and the 16 hook gates, took 21
hold buffers out of function, and routed 165 nets beside the 562 held
clock nets: 548 violations in the first pass, none at the end, 12:10 of
detailed routing. Extracted timing (``eco/eco_fix.tcl``, confirmed by a
separate session on the same database): setup +4.8 ps at SS, TNS 0,
hold +9.9 ps at FF, no pin over the slew limit.

.. list-table:: Request hooks, setup slack at SS through each hook gate (ps)
   :header-rows: 1

   * - Bank
     - base 1.1
     - second attempt
     - third attempt
     - fourth attempt
   * - enqueue 0 / free 0
     - 110.4 / 83.6
     - 66.3 / 78.4
     - 105.8 / 78.4
     - 106.4 / 78.6
   * - enqueue 1 / free 1
     - 103.4 / 17.3
     - 59.0 / 11.0
     - 98.0 / 10.3
     - 98.3 / 10.7
   * - enqueue 2 / free 2
     - 43.1 / 83.3
     - -6.2 / 77.8
     - 39.4 / 79.6
     - 39.1 / 79.3
   * - enqueue 3 / free 3
     - 77.2 / 46.6
     - 30.1 / 40.6
     - 76.2 / 38.8
     - 76.6 / 40.2
   * - enqueue 4 / free 4
     - 23.6 / 88.9
     - -34.5 / 79.3
     - -2.3 / 82.6
     - 11.6 / 81.2
   * - enqueue 5 / free 5
     - 42.4 / 47.6
     - -6.6 / 46.1
     - 26.4 / 44.5
     - 29.5 / 44.8
   * - enqueue 6 / free 6
     - 66.5 / 54.9
     - 12.6 / 51.2
     - 40.9 / 49.5
     - 41.4 / 49.8
   * - enqueue 7 / free 7
     - 94.3 / 26.3
     - 57.1 / 17.5
     - 93.2 / 22.2
     - 93.5 / 21.6

The worst path of the fourth attempt is not the patch's: it runs from
``u_free.next[2]`` through the free unit's bank decode to
``u_free.bank_request[7]`` (+4.8 ps), the path that limits the base too
(+5.1 ps there). The patch leaves its cells alone; it lost 0.3 ps to the
rerouted nets beside it. So +4.8 ps is within 0.3 ps of what a metal-only
change can reach on this base, and the aim of +5 ps or more is missed by
0.2 ps. A larger margin needs a base with more slack on that path, which
is a base change, not a metal-only one.
