Placement with three walk engines
=================================

The fix of the full-ring lock-up (commit b417efe) and the occupancy change
before it grew the RTL, and four walk engines then placed 51,838 instances
(run place_03), well above the planned 48,000. We synthesized the same RTL
with two and three engines (``make synth WALK_ENGINES=n FLOW_VARIANT=wen``).

.. list-table::
   :header-rows: 1

   * - ``WALK_ENGINES``
     - Synthesized cells
     - Placed instances
   * - 2
     - 46,970
     - not placed
   * - 3
     - 49,520
     - 48,055
   * - 4
     - 53,191
     - 51,838

Three engines need 49.8% of the core that the first synthesis sized
(``make die-size`` gave the same 326.16 x 81.54 um die), so the outline was
kept. ``make ci-place`` then ran synthesis, floorplan, placement and the
floorplan check on commit 9ba47d4:

.. code-block:: text

   pass: start utilization 49.9% (50 +/- 2)
   pass: 5851 scan flops, 0 flops without scan
   pass: SLVT 12.1% of 48055 cells (<= 28%)
   pass: density central column      50.4% (<= 60%)
   pass: density arbiter 2           52.3% (< 60%) in 20 x 20 um at 225, 66
   check_floorplan rejected the damaged floorplan, as it must

``make place-timing`` read WNS +4.4 ps and TNS 0 at SS in ``func`` (ideal
clocks, placement parasitics), against -34.3 ps with four engines. The
worst path is still the report unit's R2 window arithmetic into its range
flags. ``make early`` gave SIGNOFF PARTIAL with lock, placement (taps),
constrained, sdc and exceptions passing.

The arbiters' round-robin flops sit beside the walk engines, east of the
central column, and not in the bank channels; channel 0-1 holds almost no
logic (1.8%). Clock tree, routing and hold were not run in this record.
