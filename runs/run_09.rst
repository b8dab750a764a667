Scan enable tree, spaced trunk and routed block
===============================================

This run repeated the flow from detailed placement with two fixes: the
``scan_en`` and ``test_mode`` buffer trees that grt_07 found missing, and
a trunk rule of double spacing at single width, after the double-width
trunks of route_08 stalled the router on Rect Only markers. It then went on
to detailed routing, fill and the final database.

Scan enable tree
----------------

``flow/scan_stitch.tcl`` now lifts the case analysis on ``scan_en`` and
``test_mode`` for its own session and runs ``repair_design`` before the
final legalization:

.. code-block:: text

   [INFO FLW-0923] Scan chains: 16, flops per chain 385 385 385 385 385 385
     385 385 385 385 384 385 386 385 386 75
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 301 buffers in 6 nets.

Before it, the ``scan_en`` port drove 8,352 fF (its limit is 184 fF) with a
30 ns slew. Global routing no longer warns of a 5,852-pin net. The chains
are the same as in scan_05.

Clock tree and global route
---------------------------

The tree, its skew and the macro pins came out as in cts_06 to within
0.1 ps (``make clock-report``). Repair after the tree inserted 3,026 hold
buffers and left setup at +0.05 ps and hold at +14.9 ps.

Global routing again found no overflow. M2 is the fullest layer at 34.6%,
then M3 (28.1%), M6 (25.4%), M4 (23.9%), M5 (6.9%) and M7 (0.4%). The first
estimate from the routes read -79.7 ps, and repair brought it to +0.1 ps
(197 cells resized, 19 buffers). Hold repair added 216 buffers for the
``ctx_enq`` and FIFO write data. After the last legalization and
incremental routing the flow's own report read:

.. code-block:: text

   Startpoint: u_rpt.r2_bearer[0]$_DFF_P_
   Endpoint: u_rpt.dn_ok[3]$_DFF_P_
   Corner: slow
     347.55 ^ u_rpt.r2_bearer[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    1478.47   data arrival time
    1521.81 ^ u_rpt.dn_ok[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -8.33   slack (VIOLATED)

This is the report commit (R3): from the registered bearer through the
``occ`` select and about 20 levels of window arithmetic into the range
check. With the late derate on the launch and the early one on the capture, the
launching register's clock arrives 76 ps after the capturing one's, which
is most of the miss. The 8.3 ps (TNS -14.6 ps) was within our
limit for starting detailed routing.

Detailed route and final database
---------------------------------

Detailed routing took 16 minutes on 8 threads and ended clean, with the
spaced trunk routed like any other net:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Markers
     - 15,893
     - 1,662
     - 952
     - 8
     - 0

The routed block has 381,911 um of signal wire (M2 89,506, M3 118,250,
M4 88,227, M5 21,907, M6 62,854, M7 1,165) and 556,646 vias. The antenna
check found 0 nets and 0 pins. Filler placement added 78,494 filler and
decap cells. ``6_final.odb``, ``6_final.def``, ``6_final.v``,
``6_final.spef`` and ``6_final.gds`` were written (the fakeram and
fakeregfile cells are empty in the GDS, by ``GDS_ALLOW_EMPTY = fake.*``).

Timing of the routed block is ``make final-timing``: the extracted SPEF at
both corners, clocks propagated, ``func``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Worst setup endpoint
     - Hold WNS (ps)
     - Worst hold endpoint
   * - SS
     - +4.6
     - ``u_rpt.dn_ok[3]``
     - -7.2
     - ``u_ctx_state.pend[313]/SI``
   * - FF
     - +301.4
     - ``u_free.queue_data[49]``
     - -2.7
     - ``u_ctx_state.pend[316]/SI``

Setup TNS is 0. Hold fails on a few scan inputs (-7.2, -2.7, -1.9 and
-1.5 ps, and the timer reads a hold TNS of -7.2 ps). The worst runs from the
port ``scan_in[6]`` through its buffer to the first flop of chain 6, with
the input's minimum delay of 0 at the mean clock arrival. Global routing
had estimated these paths 15 ps better, and they need an ECO round of hold
repair on the routed database.

``make clock-report-final`` on the extracted block:

.. list-table:: ``clk``
   :header-rows: 1

   * - Group
     - Corner
     - Mean (ps)
     - Skew (ps)
     - Worst off the mean (ps)
   * - All 5,776 registers
     - SS
     - 261.3
     - 53.9
     - 42.8
   * - 399 port registers
     - SS
     - 257.7
     - 12.8
     - 9.9
   * - All 5,776 registers
     - FF
     - 156.7
     - 41.1
     - 30.7
   * - 399 port registers
     - FF
     - 153.0
     - 13.0
     - 10.4

Banks 0, 1, 6 and 7 remain the latest macro pins, 36 to 50 ps after the
register mean at SS. ``ring_clk`` arrives at 67.3 ps (SS) and 39.5 ps (FF)
with under 3 ps of skew.

The flow's own drop analysis in the final report read 3.46% on VDD and
3.29% on VSS at SS with its default feed, above the 3% target. It is not
the sign-off figure, which feeds the grid at bump sites and adds the
macros' power.

Not checked
-----------

No ``signoff`` run was made on this database, so its DRC deck, LVS,
shift-mode timing and drop figures are unread. The decap cells were placed
after routing, and no spacing check of them against the wires was run.
