First placement
===============

These runs took the first full synthesis through the floorplan, the power
grid and global placement. The RTL was the working tree before commit
21508b9, with ``WALK_ENGINES`` at 4. Timing is the slow corner (SS, 0.63 V,
100 C) in ``func`` with ideal clocks, placement parasitics, 5% derates and
38 ps of setup uncertainty, from ``make place-timing``.

Cell counts
-----------

We synthesized the block at three values of ``WALK_ENGINES`` (``make synth
WALK_ENGINES=n FLOW_VARIANT=walkn``). Counts are Yosys cells before scan
replacement, and the area includes the 13 macros (6,456 um2).

.. list-table::
   :header-rows: 1

   * - ``WALK_ENGINES``
     - Cells
     - Flops
     - Area (um2)
     - SLVT share
   * - 2
     - 46,952
     - 5,347
     - 11,917
     - 20.5%
   * - 4
     - 49,330
     - 5,843
     - 12,274
     - 19.3%
   * - 6
     - 59,555
     - 7,363
     - 13,525
     - 19.6%

From 2 to 4 engines each one costs about 1,190 cells and 250 flops, but from
4 to 6 each one costs about 5,110 cells and 760 flops, so some structure
grows faster than linearly beyond four engines. With 4 engines the placed
block held 48,136 cells (taps aside), because the floorplan's buffer removal
takes out more than placement adds back.

Floorplan
---------

``make die-size`` sized the outline from this synthesis: 6,385 um2 of cells
(flops counted at their scan twin's area) and 6,456 um2 of macros at 50% give
a 324.00 x 79.38 um core in a 326.16 x 81.54 um die. The banks sit in facing
pairs with 16 um channels, and the central column holds both context
register files, the FIFO and the range lists.

The grid ran with one warning kind: PDN-0195 removed 86 M2 to M5 via stacks
on one VSS strap at x = 82.42 um, next to the halo of bank 2. The strap keeps
its other connections.

Scan flops could not be sized
-----------------------------

The first run missed by 33 ps, and every failing endpoint started at one
register of the free unit:

.. code-block:: text

   u_free.grant_bearer[3]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     fanout 8, 21.9 fF, slew 284.6 ps, delay 162.7 ps
   ...
   u_free.next[4]$_SDFFE_PN0N_/D   slack -33.0 (VIOLATED)

The flop is an ``SDFHx1`` that drives 22 fF. The flow passed ``SDF*`` in
``DONT_USE_CELLS`` to every stage, as the platform does, so after the scan
replacement on the floorplan the resizer could not size any scan flop. We now
bar ``SDF*`` in synthesis only. In the second run the resizer made that
register an ``SDFHx4`` (96.9 ps from the clock) and the block met timing at
placement.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Placed cells
   * - place_01, ``SDF*`` barred in every stage
     - -33.0
     - -234.9
     - 15
     - 48,223
   * - place_02, ``SDF*`` barred in synthesis only
     - +13.7
     - 0
     - 0
     - 48,136

The flow's own two-corner report gave a hold WNS of -3.2 ps (56 endpoints)
with ideal clocks; hold is repaired after the clock tree.

Worst paths of place_02
-----------------------

All ten are inside the report and free units. None crosses the macro row.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_rpt.r2_bearer[2]``
     - ``u_rpt.dn_ok[2]``
     - 13.7
   * - ``u_rpt.r2_bearer[2]``
     - ``u_rpt.start_ok[2]``
     - 16.2
   * - ``u_rpt.r2_bearer[2]``
     - ``u_rpt.start_ok[3]``
     - 18.9
   * - ``u_rpt.r2_bearer[1]``
     - ``u_rpt.dn_ok[3]``
     - 30.4
   * - ``u_rpt.valid_stored``
     - ``u_ctx_state.fence[309]``
     - 33.0
   * - ``u_rpt.valid_stored``
     - ``u_ctx_state.fence[225]``
     - 35.4
   * - ``u_free.grant_bearer[3]``
     - ``u_free.bank_row[0]``
     - 38.2
   * - ``u_rpt.valid_stored``
     - ``u_ctx_state.fence[226]``
     - 38.7
   * - ``u_rpt.valid_stored``
     - ``u_ctx_state.fence[190]``
     - 39.0
   * - ``u_rpt.valid_stored``
     - ``u_ctx_state.fence[371]``
     - 39.2

The report commit (R3) path from ``r2_bearer`` spends about 330 ps on the
bearer's decode and its buffer tree (fanout 17 and 10), 160 ps on the 64-way
select of ``occ``, and the remaining 650 ps in about 20 levels of window
arithmetic (XNOR, AO and OA chains) that end in the range checks ``dn_ok``
and ``start_ok``. The fence path from ``valid_stored`` reaches a buffer with
a fanout of 54 at 882 ps, where the commit fans out to the 64 fences. The
free unit's path runs from its current bearer through two buffer stages
(fanout 21 and 25) into the slot choice and the bank request. Each of these
paths has about 30 to 40 ps left before the clock tree and its skew, so they
are the first the RTL author should look at.

Region densities
----------------

Density is cell area over row area, by cell centre, from
``make check-floorplan``. The arbiter and enqueue windows are 20 x 20 um
around the centroid of each unit's flops. The arbiters' only flops, their
round-robin pointers, sit in the north band east of centre, next to the
walk engines, and not in the channels.

.. list-table::
   :header-rows: 1

   * - Region
     - Density
   * - West end
     - 13.0%
   * - East end
     - 2.2%
   * - North band, west
     - 44.7%
   * - North band, east
     - 42.2%
   * - South band, west
     - 24.6%
   * - South band, east
     - 32.7%
   * - Central column
     - 50.6%
   * - Channel 0-1
     - 16.5%
   * - Channel 2-3
     - 50.8%
   * - Channel 4-5
     - 46.5%
   * - Channel 6-7
     - 23.1%
   * - Arbiters 0 to 7 (windows)
     - 50.5% to 52.2%
   * - Enqueue write stage (window)
     - 50.5%

The picture (``runs/wishram_place.png``) shows the context state spread over
the west half and the walk engines over the east half, with the register
ring and its registers at the west end beside their pins. Grey cells are
combinational cells, which keep no unit name after flat synthesis.

Not checked
-----------

Global routing was not run, so there is no routing overflow or DRC count.
The placer's congestion estimate marked 0.72% of its tiles as overflowed.

Committed RTL
-------------

We then ran the same flow on commit 21508b9 with the working tree's
``enq_unit.sv`` change (``place_03``). Synthesis gave 53,191 cells, 6,355
flops and 12,711 um2 with macros. The outline was kept, so the start
utilization is 51.8%, and ``make die-size`` now asks for a 331.56 x 82.89 um
die. Placement left 51,838 cells (taps aside), and every floorplan check
passed, with the central column at 50.8% and every arbiter window between
50.6% and 51.4%.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS, both corners (ps)
     - Placed cells
   * - place_03
     - -34.3
     - -200.3
     - -3.5
     - 51,838

The worst endpoints are again in the report and free units:
``u_rpt.r2_bearer[0]`` to ``u_rpt.start_ok[3]`` (-34.3 ps) and
``u_rpt.dn_ok[2]`` (-25.1 ps), ``u_free.next[1]`` to
``u_free.bank_request[6]``, ``[7]``, ``[4]``, ``[2]`` and ``[3]`` (-16.6 to
-10.0 ps), ``u_free.next[1]`` to ``u_free.next[3]`` (-11.2 ps) and
``u_free.grant_bearer[1]`` to ``u_free.next_valid`` and ``u_free.next[4]``
(-10.9 and -10.4 ps). The placer's congestion estimate marked 1.42% of its
tiles as overflowed.
