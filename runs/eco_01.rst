ECO revision, first patch run
=============================

The first run of ``make eco-patch`` on run_13's final database (base RTL
aac2505, flow 2284ce1), with the patched RTL synthesized by ``make
eco-synth`` at commit 670c8a2 plus the uncommitted ECO files that landed in
c4c40e7. The bench patch of the revision did not exist yet, so the source
copy was made by hand from ``eco/rtl.patch`` alone.

Synthesis
---------

The patched RTL synthesized to 49,214 cells, against 49,365 for the base
(ABC restructures the whole netlist, so the difference says little about
the patch). The new registers came out as
``u_walk[w].u_engine.denials[0..1]$_SDFFE_PP0P_`` and
``u_walk[w].u_engine.urgent$_SDFFE_PP0P_``, and the patch takes those
names for its flops.

Patch
-----

``eco/map_patch.sh`` mapped the patch logic to 7 cells a bank, 9 an engine
and 17 for the enqueue denial. ``eco/eco_patch.tcl`` reported:

.. code-block:: text

   [INFO FLW-1012] Patch: 109 cells added (9 flops), 9 loads of write and 184 request loads moved
   [INFO FLW-1014] 161 nets to route again

Every bank's gates were legalized within about 3 um of the loads that
they took over (for example ``eco_bank4_patch_2`` at (234.85, 53.19)),
because the placer had put all eight arbiters' logic around x = 235 um,
east of the central column. The engines' flops sit beside their
``request_valid`` flops. The enqueue denial sits beside the ``write`` flop
at (207, 64), about 28 um west of the request flops that feed it.

Not finished
------------

Detailed routing of the 161 changed nets had passed 60% of its first
iteration with 434 violations when this record landed. The extraction,
the setup repair by threshold swaps (``make eco-fix``), the final stage,
the GDS, the sign-off run, ``make check-frozen`` on the result and our own
checks were not run. No timing figure of the revision exists yet, so the
cost of the gate on the enqueue and free requests (review row R23) is
still unmeasured.
