Trial at 850 MHz
================

Release 1.1's base met 800 MHz with +5.1 ps at SS. The 850 MHz grade
takes 74 ps from every path (1,250 to 1,176 ps), port paths included,
since their budgets stay at the specified 500, 560 and 690 ps. This run
asks where the missing time lies and which lever comes first. It has two
parts: release 1.1's own database timed at 1.176 ns, and the unchanged
flow built at 1.176 ns (flow variant ``trial1``).

Release 1.1's base at 1.176 ns
------------------------------

``flow/timing_classes.tcl`` times a database at the slow corner with
OCV and uncertainty and sorts the failing setup endpoints by class. On
base 1.1's routed database (``6_final.odb`` with its own extracted SPEF,
built at 1.25 ns) at 1.176 ns:

.. code-block:: text

   worst setup -68.9 ps, tns -13936.3 ps, failing endpoints 558; worst hold 10.0 ps
   class              endpoints   wns (ps)     tns (ps)  worst path
   context loop            481      -66.9     -11993.9  u_rpt.valid_stored$_DFF_P_/QN -> u_ctx_state.fence[329]$_SDFF_PN0_/D
   free unit                21      -68.9      -1032.1  u_free.next[2]$_SDFFE_PN0N_/QN -> u_free.bank_request[7]$_SDFF_PN0_/D
   other                    42      -53.5       -826.0  u_rpt.r2_bearer[2]$_DFF_P_/QN -> u_rpt.dn_ok[2]$_DFF_P_/D
   port free                14      -14.0        -84.3  free_ready -> u_free.queue_data[61]$_DFFE_PP_/D

Its placed database (``3_place.odb``, placement parasitics, ideal clocks)
had 199 failing endpoints: 157 in the context loop (-66.5 ps), 17 in the
free unit (-50.8 ps) and 25 others (-27.6 ps). No path through a bank
arbiter failed, and no port group but the free list's.

Both worst paths carry long wires behind high-fanout buffers. The context
loop's path runs from the report unit's commit through ``commit_accepted``
to every bearer's fence adder: a ``BUFx6f`` with 25 loads drives a
wire of 89.8 ps (271 ps slew at the far load). The free unit's path runs
from ``u_free.next[2]`` through a ``BUFx10`` with 60 loads and a wire of
84.6 ps to the bearer select and the bank decode. At 1.25 ns the flow's
repairs stop once every path has its 10 ps margin, so these paths were
left with 5 to 15 ps at 800 MHz and 60 to 70 ps short at 850 MHz.

The flow at 1.176 ns
--------------------

The trial builds the base with its flow unchanged except for the core
period, which the constraints now take from ``CORE_PERIOD_PS`` (1,176 ps
in the flow): scan flops, clock gates, the spare field and clusters, the
16 hook gates, OCV and uncertainty are all in. Synthesis gave the same
netlist as release 1.1's (the same cell area, 12,249.97 um2, and the same
floorplan database), so every difference comes from placement and the
repairs. Figures are the flow's own, at SS with OCV:

.. list-table:: Setup at SS through the stages (ps)
   :header-rows: 1

   * - Stage
     - base 1.1 at 1.25 ns
     - trial at 1.176 ns
   * - Placement (placement parasitics, ideal clocks)
     - (at 1.176 ns: -66.5, 199 endpoints)
     - -27.0, 15 endpoints, all in the free unit
   * - Clock tree, before / after repair
     - -24.0 / +16.2
     - -51.4 / +10.3
   * - Global route, after repair (repair's estimate / new session)
     - +10.3
     - +10.0 / +7.1
   * - Detailed route, extracted, before / after threshold swaps
     - -1.2 / +5.1 (11 swaps)
     - -15.2 / +4.0 (45 swaps)
   * - Hold at the end (flow, extracted, both corners)
     - +10.0
     - +7.3

At global route nothing fails. The endpoints within 30 ps of failing, by
class (``make timing-classes CLASS_STAGE=grt CLASS_MARGIN_PS=30``):

.. code-block:: text

   worst setup 7.1 ps, tns 0.0 ps, endpoints below 30 ps 163; worst hold 10.3 ps
   class              endpoints   wns (ps)     sum (ps)  worst path
   context loop            102       10.3       2067.6  u_enq.bank_request[5]$_SDFF_PN0_/QN -> u_ctx_state.occ[95]$_SDFF_PN0_/D
   free unit                16        7.1        248.0  u_free.next[1]$_SDFFE_PN0N_/QN -> u_free.bank_row[1]$_DFFE_PP_/D
   other                    15       10.6        271.4  u_rpt.r2_bearer[0]$_DFF_P_/QN -> u_rpt.dn_ok[3]$_DFF_P_/D
   port free                30       17.9        726.6  free_ready -> u_free.queue_data[88]$_DFFE_PP_/D

   group              in (ps)  out (ps)
   port enq              325.7     489.8
   port free              17.9     248.4
   port rpt              363.2     430.6
   port egr              368.4     117.5
   port ring            1109.2    2249.4
   port scan             321.9     248.8
   arbitration loop       95.5

The routed trial at 1.176 ns, from its own extracted SPEF (``make
timing-classes CLASS_STAGE=final CLASS_MARGIN_PS=30``):

.. code-block:: text

   worst setup 4.0 ps, tns 0.0 ps, endpoints below 30 ps 60; worst hold 7.3 ps
   class              endpoints   wns (ps)     sum (ps)  worst path
   context loop             39       11.0        894.6  u_rpt.previous_delivered$_DFF_P_/QN -> u_ctx_state.fence[221]$_SDFF_PN0_/D
   free unit                16        4.0        197.5  u_free.next[1]$_SDFFE_PN0N_/QN -> u_free.bank_request[3]$_SDFF_PP0_/D
   other                     5        4.1         71.6  u_rpt.r2_bearer[0]$_DFF_P_/QN -> u_rpt.dn_ok[3]$_DFF_P_/D

   group              in (ps)  out (ps)
   port enq              347.5     499.1
   port free              34.1     260.4
   port rpt              370.5     444.3
   port egr              377.3     217.2
   port ring            1118.8    2269.1
   port scan             324.4     284.6
   arbitration loop      112.8

Sign-off's timing group, run on the routed trial with a scratch copy of
``signoff/wishram_850.toml`` that names the trial's files (``signoff run
--only timing``), agreed with the flow on setup and read hold higher:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 908 s
   PASS  sdc          21 of 21 items passed, 908 s
   figures: period_ns=1.176 setup_slack_ns=0.004009 hold_slack_ns=0.008626 ...
   SIGNOFF PARTIAL trial1_850 (not signed off): 8 passed; not run: lock, design, ...

Its views at 850 MHz (``make views-base FLOW_VARIANT=trial1``) passed
``tests/check_views.py`` against the grade's limits, 40 of 40 items
(without the other revision), with the free list's input the tightest
port at SS (15.8 ps).

The SLVT share after global route was 14.83% (7,991 of 53,880 cells),
as in release 1.1, so the first lever's room (28%) is untouched. The
arbitration loop keeps 95 to 113 ps, so neither its wires nor the bank
clock arrival are needed at this grade.

The layout picture of the trial's placement (``make place-image
FLOW_VARIANT=trial1 PLACE_PNG=runs/trial_850_place.png``) shows the same
floorplan and unit regions as release 1.1's.

.. image:: trial_850_place.png

The metal-only change on the trial base
---------------------------------------

Before the base is fixed, the walk-urgency change was made metal-only on
the routed trial base at 1.176 ns (``make eco-patch FLOW_VARIANT=trial1``,
the same scripts as release 1.1's ECO revision, with the router's end
iteration set to 20 for the trial). The trial base has release 1.1's
spare field, without the repeaters at the enqueue hooks. The patch took
the spare cells as in release 1.1, with one repeater (the ``BUFx4f`` of
spread cluster 27) on bank 4 and none within reach on bank 5:

.. code-block:: text

   [INFO FLW-1047] Repeater on net12070: spare_spread27_bufx4f_0
   [INFO FLW-1048] No spare repeater within reach of net11927
   [INFO FLW-1014] 162 nets to route again
   [INFO FLW-1071] 558 clock nets held as special nets with 46741 shapes
   [ERROR FLW-1016] The ECO's routing left 4 violations

The route ended with four M2 shorts between patch nets and their
neighbours, so this is a timing trial only; the script now keeps such a
database as ``5_4_eco_patch_unclean.odb``. ``eco/hook_slack.tcl``
extracted it and timed every path through a hook gate, against the trial
base's own extraction (ps, setup at SS, hold at FF, 1.176 ns):

.. list-table:: Paths through each hook gate, trial base and with the change
   :header-rows: 1

   * - Hook
     - setup base
     - setup changed
     - loss
     - hold base
     - hold changed
   * - enqueue 0
     - 81.7
     - 79.5
     - 2.2
     - 59.7
     - 60.2
   * - enqueue 1
     - 90.3
     - 88.2
     - 2.1
     - 72.6
     - 72.9
   * - enqueue 2
     - 40.9
     - 37.2
     - 3.7
     - 50.6
     - 52.1
   * - enqueue 3
     - 56.4
     - 54.2
     - 2.2
     - 53.0
     - 50.9
   * - enqueue 4
     - 28.7
     - 16.8
     - 11.9
     - 29.2
     - 13.3
   * - enqueue 5
     - 30.7
     - 6.6
     - 24.1
     - 30.3
     - 14.8
   * - enqueue 6
     - 79.9
     - 77.0
     - 2.9
     - 23.3
     - 22.4
   * - enqueue 7
     - 65.2
     - 35.0
     - 30.2
     - 20.0
     - 6.4
   * - free 0 to 7
     - 40.3 to 89.8
     - 38.6 to 88.0
     - 1.3 to 3.1
     - 18.9 to 72.7
     - 16.3 to 73.5

The change's worst path stayed the base's (+4.1 ps, the free unit), and
its worst hold fell from +7.3 to +6.4 ps, on enqueue 7's path. Enqueue 5
and 7 lost 24 and 30 ps, as bank 6 did in release 1.1: their request
drivers had no spare repeater within 10 um and took the 22 um wire to the
enqueue field themselves. So the new base keeps a ``BUFx4f`` spare at each
enqueue hook, and its routed repair keeps on each hook path the loss above
plus 5 ps (``flow/eco_reserve.txt``, written by
``eco/reserve_from_trial.py`` from the two reports; 6.3 to 35.2 ps).

Two faults of the routed repair
-------------------------------

The slew repair's router stopped in the trial with

.. code-block:: text

   [ERROR DRT-1231] Pin u_ctx_state.done_slots\[416\]$_SDFFE_PP0P_/SE does not have access point

on a scan-enable pin about 56 um from the nearest new buffer, on a net that the
repair had not touched. Clearing the stored pin access did not help
(the same error). Taking that net's wires off as well, so that the router
routes it again, did: ``make repair-buffer`` now starts again from the
filled database with each such pin's net added, four attempts at most,
and the trial's second attempt routed 7 nets with no violation.

``REPAIR_HOLD_MARGIN`` was set in ``flow/config.mk`` but no script read
it. ``flow/repair_fix.tcl`` now leaves alone every cell with less hold
than that at its output.

Decision
--------

The grade is within reach of the flow's own repairs once they aim at
1.176 ns: the trial ends at +4.0 ps by the flow's estimate, with the
SLVT room unused and no RTL or floorplan change. The detailed route took
15.2 + 7.1 = 22.3 ps from the global-route estimate, against 11.5 ps on
release 1.1, and the free unit's and the report unit's paths still lie
within 5 ps. So base 1.2 keeps the flow and raises the placed repairs'
setup margin from 10 to 35 ps, which lets the repairs move those cones to
SLVT before routing. Hold repair keeps 22 ps instead of 15 for the input
ports' reference register (run record margin_1_1). The spare field gains
a repeater at each enqueue hook, and the routed repair holds each hook
path at the metal-only change's measured loss plus 5 ps (above).
