Scan chains
===========

This run stitched the scan chains into the placement of place_04. The
stitch is ``flow/scan_stitch.tcl``, sourced as ``POST_DETAIL_PLACE_TCL``,
so it works on legal cell positions and ``3_place.odb`` already holds the
chains. Only the detailed placement step was run again
(``do-3_5_place_dp``), from the same resized placement.

How the chains are built
------------------------

Each scan flop's clock is traced back through buffers and clock gates to
its port. The 5,776 flops on ``clk`` are sorted by height and cut into 15
horizontal bands of equal count. A chain runs east along the upper half of
its band and comes back west along the lower half, so both of its ends sit
near the scan pins on the west edge and the ``scan_out`` ports see short
wires. The 75 flops on ``ring_clk`` form chain 15, in the same U shape.

A synchronizer's first stage (``*meta_q*``) is always followed by its own
second stage. Its output then drives only that stage, and no chain can end
on it. Every scan flop is an ``SDFH`` on the rising edge, and each chain has
one clock, so no chain changes clock or edge and no lockup latch was added.

The RTL leaves ``scan_in`` unread and ties ``scan_out`` low. The stitch
removes the 16 tie cells and puts a ``BUFx2`` beside each of the 32 scan
pins. Every flop's ``SE`` is on ``scan_en``.

ASAP7's ``SDFH`` has only ``QN``, so each flop passes the inverse of its
scan input to the next one. A bit shifted in at ``scan_in[n]`` is inverted
once per flop it passes. The pattern tools must load each flop with the
value of its position's parity, and the chain's output is inverted when
the chain has an odd length. ``reports/.../scan_chains.rpt`` lists every
chain in order with the parity of each position.

.. code-block:: text

   [INFO FLW-0923] Scan chains: 16, flops per chain 385 385 385 385 385 385
     385 385 385 385 384 385 386 385 386 75
   chain 0, 385 flops, from scan_in[0]
        0 true u_ctx_state.occ\[327\]$_SDFF_PN0_
        1 inverted u_ctx_state.occ\[328\]$_SDFF_PN0_
   ...
      384 true u_rst_ring_core.meta_q$_DFF_P_
      385 inverted u_rst_ring_core.sync_q$_DFF_P_
     to scan_out[12], true

Chains 12 and 14 carry one flop more than the rest, because each took a
second stage from the band next to it.

Results
-------

The stitch and the new buffers moved cells by at most 2 um. Timing is
``make place-timing`` (``func``, ideal clocks, placement parasitics).
In ``func`` the scan enable is held low, so the scan inputs carry no
setup path, but their hold checks stay, and the hold repair after the
clock tree takes care of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells (taps and macros aside)
   * - place_04
     - +4.4
     - 0
     - +9.8 (SS only)
     - 48,055
   * - scan_05
     - -9.9
     - -10.5
     - -2.3
     - 48,071

Each flop's ``QN`` now drives a neighbour's scan input instead of its own,
and the new buffers were legalized. Together these cost 14 ps on the free
unit's request path, and ``u_free.bank_request[2]`` now misses by 9.9 ps.
We did not separate the two causes. The miss is left to the repair after
the clock tree. The hold figure of place_04 was read at SS only, and that
of scan_05 at SS and FF.

Not checked
-----------

The chains were not shifted in simulation in this run. No shift-mode
timing was read.
