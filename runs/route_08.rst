Detailed route with double-width trunks
=======================================

This run took the global routes of grt_07 into detailed routing
(``make route``). The markers fell quickly at first and then stopped at 73,
and we ended the run after pass 13.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 5
     - 8
     - 10
     - 11
     - 12
     - 13
   * - Markers
     - 17,404
     - 2,545
     - 1,687
     - 337
     - 187
     - 124
     - 94
     - 76
     - 73
     - 73

Cause
-----

In the report of pass 10, 93 of the 94 markers were Rect Only, on M4 (45)
and M5 (48), and every one lay on a clock trunk net, the nets that carried
our rule of double width and spacing:

.. code-block:: text

   violation type: Rect Only
       srcs: net:clknet_5_17_0_clk_regs
       bbox = (212.7810, 10.1160) - (212.8050, 10.1520) on Layer M4
   violation type: Rect Only
       srcs: net:clknet_0_clk_regs
       bbox = (160.1760, 43.3440) - (160.2000, 43.3710) on Layer M5

ASAP7 declares ``RECTONLY`` on M2 to M7. A 48 nm trunk wire that meets a
via or a single-width stub makes an outline that is not a rectangle, and
the router has no way to repair that while it keeps the rule's width. The
counts by net (12 on ``clknet_0_clk_regs``, 12 on ``clknet_0_clk``, 9 on
``clknet_2_0_0_clk_regs`` and so on) follow the trunk.

Fix
---

The trunk rule now doubles only the spacing, on M4 to M7, and keeps the
layer's width (``flow/cts_finish.tcl``). The same rerun also builds the
``scan_en`` and ``test_mode`` buffer trees that grt_07 found missing
(``flow/scan_stitch.tcl``). Both changes act before global routing, so the
flow was run again from detailed placement (run_09).

Not checked
-----------

No routed database was written, so no timing, antenna or GDS was read in
this run.
