Global route
============

This run routed the clock-tree database of cts_06 globally with ``make grt``
(signal layers M2 to M7, clock nets M4 to M7, the platform's 25% layer
adjustment), then ran the stock repairs on global-route parasitics and the
antenna check.

Congestion
----------

No tile overflowed, in the first routing or after any repair, so the
congestion reports stayed empty. Usage by layer after the first routing:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Usage
     - Overflow
   * - M2
     - horizontal
     - 34.5%
     - 0
   * - M3
     - vertical
     - 28.0%
     - 0
   * - M4
     - horizontal
     - 23.5%
     - 0
   * - M5
     - vertical
     - 6.8%
     - 0
   * - M6
     - horizontal
     - 25.7%
     - 0
   * - M7
     - vertical
     - 0.5%
     - 0

The total wire is 467,387 um over 52,510 nets. M5 and M7 carry little,
because the strip is four times wider than it is high and most long wires
run east and west. M4 is blocked over the macros, so the nets that cross
the macro row east and west take M6.

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 5852 terminals.

``scan_en`` reaches every scan flop without a buffer. The flow's SDC holds
it at 0 by case analysis, and the resizer does not repair a constant net,
so no stage buffered it. It routes, but in shift mode a single port buffer
drives about 5,852 pins. This is open (see below).

Timing and repair
-----------------

The first estimate from the global routes read -77.6 ps at SS, against
+0.1 ps with placement parasitics after the tree. Setup repair (148
endpoints) resized 162 cells, swapped pins on 7 and inserted 11 buffers.
Hold repair added no buffer and stopped with RSZ-0064, 2.4 ps short of its
15 ps margin.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Global routes, before repair
     - -77.6
     - -2,792.9
     - +1.0
   * - After repair
     - +0.8 (SS)
     - 0
     - +12.6 (FF)

The worst setup path after repair runs from ``u_rpt.previous_delivered``
to ``u_ctx_state.fence[226]`` (the report commit's fence update). The
worst before repair ended on ``u_free.bank_request[2]``, in the free unit's
slot choice.

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The platform has no antenna diode (GRT-0246) and ASAP7's technology LEF has
no antenna rules, so the antenna check finds nothing to repair.

With no overflow and setup met at global route, detailed routing was
started (route_08). The block holds 52,178 cells (taps and macros aside)
and 13,140 um2 with the macros, at 52% utilization.

Open
----

``scan_en`` needs a buffer tree. In a separate session on the stitched
placement, with the case analysis on ``scan_en`` and ``test_mode`` lifted,
``repair_design`` found 8,352 fF on the ``scan_en`` port (limit 184 fF) and
a 30 ns slew, and inserted 304 buffers in 6 nets, after which the port
drives two pins. The same four commands (``unset_case_analysis`` on both
ports, ``estimate_parasitics -placement``, ``repair_design``) at the end of
``flow/scan_stitch.tcl`` would build it in the flow. That needs the flow to
run again from detailed placement, so it is not in this routed database.
