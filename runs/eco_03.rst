ECO trial: the registered urgent term on release 1.0.1's base
===========================================================

``make eco-trial`` maps the reworked patch, places its cells in free sites
at the centre of their loads on a copy of release 1.0.1's final base
database (``TRIAL_BASE`` pointing at a build of deda312), routes the
changed nets within the base's guides as the all-layer ECO did, and times
the result at SS and FF from extracted parasitics (``eco/trial_report.tcl``).
The trial is a what-if and never feeds a release. Both runs below used
eight threads. The base's own report from the same script read setup
+14.5 ps and hold +10.5 ps, release 1.0.1's figures.

First trial: next requests
--------------------------

The patch at e75eaa7 registered each bank's urgent term from the D inputs
of the walk request flops and the engines' next urgent flags, and enqueue's
denial (a register ``bank_free``) from enqueue's next request and the
banks' next urgent terms. 107 cells (18 flops) were added and 471 nets
routed again; detailed routing took 21 minutes and ended with no
violation. Setup at SS missed by 111.5 ps (tns -321.7 ps), hold at FF met
by 7.3 ps.

::

  u_rpt.previous_delivered ... _76129_/Y (AND3x1)            1416.5   walk request D
  eco_bank2_next_patch_0/Y (AO222x2)                         1481.7
  eco_enq_next_patch_8/Y (NOR2x1)                            1562.4
  u_enq.bank_free/D                          slack           -111.5
  u_bank[2].u_arbiter.urgent_n/D             slack            -53.3
  u_bank[0,1,3].u_arbiter.urgent_n/D         slack   -20.8 to -40.6

The D inputs end the engines' deepest cone (grant, next SN, one-hot bank),
which had 49 to 109 ps in the base, and enqueue's request flops had 53 to
61 ps at their D inputs. Every gate put after them lands on that cone.

Second trial: request flops and a combinational denial
-------------------------------------------------------

An engine whose next urgent flag is set is not granted in the current
cycle, since a grant clears the flag, so its next request equals the one
in its flop. The bank's register therefore takes the request flops
(``OA222`` of the request flops and the inverted next flags). Enqueue's
next request changes in every cycle, so its denial is formed beside E1
from enqueue's request flops and the banks' registers, as release 1.0.1
formed it from the flags. The ECO bench with the grant check passed all
12 runs with logs identical to release 1.0.1's patch.

The patch as committed in 8903aa3, with its enqueue and free request
gates as new cells since release 1.0.1's base has no hook gates, added
108 cells (17 flops), removed the
nine hold buffers behind the gated request flops and routed 471 nets in
20 minutes 52 seconds with no violation and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``u_bank[k].u_arbiter.urgent_n``, 8 banks
     - +213.5 to +228.4
     - +28.4 to +37.9
   * - ``u_walk[w].u_engine.urgent``
     - +251.2 and more
     - +41.7 and more
   * - ``u_walk[w].u_engine.denials``
     - +292.3 and more
     - +25.6 and more
   * - Walk request flops (the cones that feed the banks' registers)
     - +50.9 to +108.7
     - +55.0 and more
   * - Whole block
     - -33.3 (tns -259.4)
     - +9.4

::

  u_enq.bank_request[4]/QN (SDFHx1_L)        114.6   398.1
  eco_bank4_patch_4/Y (OR2x2_SL)              46.1   445.1   the new gate
  ... 20 cells of the occ update ...
  u_ctx_state.occ[53]/D                             1485.6   slack -33.3

The five worst endpoints all start at enqueue's request flops and end in
``occ``. The new ``OR2`` costs 46 ps there, and the flop now drives it
over a longer wire (114.6 ps, slew 112 ps). No base margin can be
reserved on those paths by a few ps, so the base carries the gate itself.

Cells by master, the patch gates' distance to their loads (median 2.8 um;
the banks' registers reach the enqueue denial, up to 44.4 um):

::

  AO21x1 28   OR2x2 22   INVx1 20   OA222x2 8   AOI21x1 3   OR3x1 4
  AO221x1 4   AO22x1 1   AO222x2 1  SDFHx4 11   SDFHx2 6

Decisions
---------

* The enqueue and free request flops get hook gates in the base
  (``flow/hook_gates.tcl``): an ``OR2x2`` SLVT with its second input tied
  low. The change ties that input to the bank's urgent term, so no gate
  is added on the tight paths. The walk requests take spare ``AO21``
  gates.
* The spare field holds two of each remaining patch cell by master for
  each group (``flow/spare_field.tcl``). Hold met at FF by 9.4 ps with the
  nine hold buffers taken out, so the mix carries no delay cells.
