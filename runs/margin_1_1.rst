Release 1.1 margin and hold-estimate causes
===========================================

Release 1.0.1 signed off with setup +14.5 ps at SS and hold +9.1 ps at FF.
Base 1.1, the same RTL with 16 hook gates and 691 spare cells, signed off
with +5.1 and +3.2 ps. The routed repair of base 1.1 had logged hold
+10.0 ps. This record finds where the margins went and why the flow's hold
figure was not sign-off's. No flow script, constraint or database was
changed.

What was run
------------

Base 1.1 is a complete build with its sign-off outputs, made from a
source copy whose ``flow/``, ``constraints/`` and ``rtl/`` equal commit
fdf9e31's. Its sign-off figures (setup 0.005074 ns, hold 0.003235 ns) are
those recorded for release 1.1. Release 1.0.1 was rebuilt in
a fresh clone of commit deda312, all base stages from an empty ``build/``
on eight threads (06:49 to 08:38 on 2026-12-26), and ``signoff run
signoff/wishram.toml --only timing`` ran on it from the same clone. That
run gave exactly the release's figures, so the rebuilt database stands
for release 1.0.1:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 254 s
   figures: period_ns=1.25 setup_slack_ns=0.014507 hold_slack_ns=0.009123 ...
   SIGNOFF PARTIAL wishram (not signed off): 8 passed; not run: lock, design, ...

Both commits have the same RTL and ``constraints/func.sdc``. Their
``2_floorplan.odb`` and ``3_2_place_iop.odb`` are byte-identical, so
everything below starts at global placement.

The scripts are in ``runs/margin_1_1/``:

.. list-table::
   :header-rows: 1

   * - Script
     - What it gave
   * - ``margin_sessions.sh`` (``path_detail.tcl``, ``cells.tcl``,
       ``net_length.py``, ``compare_cells.py``)
     - The worst paths of both releases in each release's database, timed
       as sign-off times a corner (its libraries, its SPEF, SPEF then SDC
       then SPEF), with the cells, their locations, and the routed net
       lengths from sign-off's DEF. The same at SS on
       ``5_4_repair_buffer.odb``, before the routed repair's threshold swaps.
   * - ``hold_sessions.sh`` (``hold_terms.tcl``)
     - The base 1.1 hold path in eleven sessions, most of them one term
       away from another.

They ran as follows, each session under ``taskset`` on three cores:

.. code-block:: text

   runs/margin_1_1/margin_sessions.sh BUILD_1_0_1 SIGNOFF_1_0_1 BUILD_1_1 SIGNOFF_1_1 constraints/func.sdc OUT
   runs/margin_1_1/hold_sessions.sh BUILD_1_1 constraints/func.sdc OUT

Every figure below names its session. "Sign-off" means sign-off's own
reports, and the ``path_detail.tcl`` sessions on sign-off's database and
SPEF agree with them to 0.01 ps.

Summary
-------

.. list-table:: Release 1.0.1 against base 1.1
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
   * - Setup at SS (sign-off), limiting path
     - +14.51, ``u_free.grant_bearer[1]`` to ``u_free.next[4]``
     - +5.07, ``u_free.next[2]`` to ``u_free.bank_request[7]``
   * - Hold at FF (sign-off), limiting path
     - +9.12, ``scan_in[7]`` to ``u_reg_file.count[158]/SI``
     - +3.24, ``scan_in[11]`` to ``u_ctx_state.fence[39]/SI``
   * - Hold at FF in the routed repair's own session (``FLW-0944``)
     - +10.5
     - +10.0
   * - Hook gates, spare cells
     - none
     - 16 with 16 tie cells, 691
   * - Global placement iterations (``GPL-1001``)
     - 1,080
     - 1,718
   * - Registers moved to a nearer leaf after the tree (``FLW-0936``)
     - 27
     - 74
   * - Clock buffers, hold buffers in the final database
     - 546, 3,245
     - 556, 3,471
   * - Threshold swaps of the routed repair (``FLW-0944``)
     - 15
     - 11

Setup lost 9.4 ps because the free unit's ``next`` to ``bank_request``
path, which had 28.8 ps in 1.0.1, lost 23.7 ps to clock skew and to a
slower edge at its endpoint. The placement under it changed at global
placement, where the hook gates are the only new input. Hold lost 5.9 ps
because another scan chain head became the worst, with a later capture
clock and a faster port wire, and the flow's hold repair left it alone.
The flow read that path 9.2 ps better than sign-off because its routed
session picks the input delays' reference register before any
parasitics are read.

Setup at SS: +14.5 to +5.1 ps
-----------------------------

In both releases the routed repair found the same path family failing
and fixed it with threshold swaps, and the limit after the swaps is a
path that the swaps never touched:

.. list-table:: Worst setup at SS (``margin_sessions.sh``, sign-off's SS SPEF)
   :header-rows: 1

   * - Path
     - 1.0.1
     - 1.1
   * - ``u_free.grant_bearer[0]`` to ``u_free.bank_row[1]``, before the swaps
     - -3.66 (FLW-0940 -3.7)
     - -1.24 (FLW-0940 -1.2)
   * - Threshold swaps
     - 15
     - 11
   * - ``u_free.grant_bearer[1]`` to ``u_free.next[4]`` (1.0.1's worst)
     - +14.51
     - +15.72
   * - ``u_free.next[2]`` to ``u_free.bank_request[7]`` (1.1's worst)
     - +28.79
     - +5.07

The before-swaps row times ``5_4_repair_buffer.odb`` with the same SPEF,
since the swaps change no wire. So the 9.4 ps is 1.1's loss of 23.7 ps on
``u_free.next[2]`` to ``u_free.bank_request[7]``, which fell below 1.0.1's
limiting path. None of the 11 swaps, hook gates or spare cells is on this
path, and it reads +5.07 ps before the swaps as after them.

.. list-table:: ``u_free.next[2]`` to ``u_free.bank_request[7]`` at SS (ps)
   :header-rows: 1

   * - Term
     - 1.0.1
     - 1.1
     - Slack change
   * - Launch clock (late), leaf
     - 277.71, ``clkbuf_leaf_363``
     - 286.21, ``clkbuf_leaf_355``
     - -8.50
   * - Data, ``CLK`` to ``D``
     - 1140.53
     - 1140.25
     - +0.28
   * - Capture clock (early), leaf
     - 244.17, ``clkbuf_leaf_200``
     - 240.51, ``clkbuf_leaf_176``
     - -3.66
   * - Clock reconvergence pessimism
     - 10.07
     - 10.16
     - +0.09
   * - Library setup time at ``D``
     - 19.21 (``D`` slew 19.5, falling)
     - 31.13 (``D`` slew 47.3, rising)
     - -11.92
   * - Slack
     - +28.79
     - +5.07
     - -23.72

The data total is the same, but the worst arc runs through other cells in
each release (1.0.1 through ``_53113_``, 1.1 through ``_51401_`` and
``place9492``, a ``BUFx3`` whose 56 um net to 16 loads costs 168 ps). The
loss is in the clocks and at the endpoint:

- Skew, 12.2 ps. The launch flop's leaf is 8.5 ps later and the capture
  flop's leaf 3.7 ps earlier. The tree was built on a different placement
  (556 clock buffers against 546) and its last step moved 74 registers to
  a nearer leaf, 8 of them spare flops, against 27 in 1.0.1
  (``FLW-0936``).
- Setup time, 11.9 ps. The endpoint's driver ``_85950_`` (``AND3x1``) now
  stands 14.7 um from ``u_free.bank_request[7]``. Its net ``_10602_`` grew
  from 6.1 to 16.5 um, its load from 1.74 to 3.78 fF, and the ``D`` slew
  from 19.5 to 47.3 ps.

These placements come from global placement, before any spare exists.
In ``3_3_place_gp.odb`` ``u_free.bank_request[7]`` is already 11.6 um
north of its 1.0.1 place and ``_85950_`` 21.0 um away. At that step the
only input that differs is the 16 hook gates with their tie cells, and
``u_free.bank_request[7]`` is one of the 16 flops whose output now goes
through a hook gate (``hook_free_request_7``, 1.3 um east of it). The
placement run took another course, and the 45,300 synthesized cells moved
by 3.8 um at the median and 10.4 um at the 90th percentile:

.. code-block:: text

   1.0.1  [INFO GPL-1001] Global placement finished at iteration 1080
   1.1    [INFO GPL-1001] Global placement finished at iteration 1718

So the spares did not push these cells aside. The window around the
endpoint (x 215 to 250, y 40 to 80 um) went from 33.8% to 35.1% of cell
area in the final databases, with 17.2 um2 of spares in it.

Hold at FF: +9.1 to +3.2 ps
---------------------------

The worst hold path is a scan input in both releases, but another chain:

.. list-table:: Worst hold at FF (``margin_sessions.sh``, sign-off's FF SPEF, ps)
   :header-rows: 1

   * - Term
     - 1.0.1, ``scan_in[7]`` to ``u_reg_file.count[158]/SI``
     - 1.0.1, ``scan_in[11]`` to ``u_ctx_state.fence[34]/SI``
     - 1.1, ``scan_in[11]`` to ``u_ctx_state.fence[39]/SI``
   * - Reference register, early arrival
     - ``head_slot[271]``, 146.05
     - ``head_slot[271]``, 146.05
     - ``fence[346]``, 147.11
   * - Data, port to ``SI``
     - 45.18 (two hold buffers)
     - 44.84
     - 37.61
   * - Capture clock (late)
     - 167.26
     - 161.95
     - 171.18
   * - Uncertainty, library hold
     - 10.00, 4.85
     - 10.00, -0.96
     - 10.00, 0.31
   * - Slack
     - +9.12
     - +19.90
     - +3.24

The chains have other heads in base 1.1. They also carry its 108 spare
flops (388 or 389 flops a chain against 379 to 384 in 1.0.1) and were
stitched on another placement, so chain 11 now starts at ``fence[39]``
instead of ``fence[34]``, its neighbour (``scan_chains.rpt`` of each
build). Chain 11's head path lost 16.7 ps:

- Capture clock 9.2 ps later. ``fence[39]`` hangs on ``clkbuf_leaf_401``
  (171.18 ps), and the whole branch from ``clkbuf_3_0_0`` down is 6 to
  9 ps later than 1.0.1's. That leaf drives four loads in the final
  database. The tree's last step had moved ``fence[34]``, 1.0.1's chain
  head, off it:
  ``[INFO FLW-0935] u_ctx_state.fence\[34\]$_SDFF_PN0_ moves from
  clknet_leaf_401_clk_regs (15.1 um) to clknet_leaf_392_clk_regs (7.2 um)``.
- Data 7.2 ps faster. ``scan_in_buffered_11`` is 120.3 um long in both,
  but it loads its ``BUFx2`` with 11.96 fF instead of 16.24 fF, and the
  ``SI`` slew is 75.8 instead of 102.3 ps.
- Library hold 1.3 ps larger, with the sharper ``SI`` slew.
- Reference 1.1 ps later, which helps.

No hold buffer went on this path, while the flow put 3,471 in base 1.1
(3,245 in 1.0.1), two of them on ``scan_in[7]``. The flow repairs hold on
estimated parasitics with a 15 ps margin. On the final database, with
sign-off's reference forced, the placement estimate reads this path at
+14.03 ps against +3.24 ps extracted (``fast_placement_estimate`` against
``signoff`` in ``hold_sessions.sh``). The estimate makes the 120 um wire
20.1 ps slower (data 57.70 against 37.61 ps) and puts the capture clock
10.7 ps further after the reference. The rest of the gap between the
flow's view and sign-off's is the flow's choice of reference register,
below.

Hold at FF: the flow's estimate against sign-off
------------------------------------------------

The routed repair (``flow/repair_fix.tcl``) logged, with both corners
loaded:

.. code-block:: text

   [INFO FLW-0940] Before the repair: setup -1.2 ps, hold 10.0 ps
   [INFO FLW-0944] Repair: 11 threshold swaps; setup 5.1 ps, hold 10.0 ps

Sign-off's report starts the input path at its reference register:

.. code-block:: text

                    0.0107    0.0006    0.1471 ^ u_ctx_state.fence[346]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    0.1471 v input external delay
     1   11.9607    0.0314    0.0151    0.1631 v scan_in_buffer_11/Y (BUFx2_ASAP7_75t_L)
                    0.0758    0.0216    0.1847 v u_ctx_state.fence[39]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                                        0.0032   slack (MET)

The two figures are not of the same path. Our copy of that session
(``flow`` below) gives +10.00 ps on ``u_ctx_state.head_slot[130]`` to
``head_slot[134]/SI``, a register path that sign-off also puts at
+10.00 ps. In the same session the sign-off path stood at +12.46 ps.

Our copy loads ``5_route.odb`` (the repair's input with its 11 swaps and
the same wires), reads ``5_1_grt.sdc``, sources the SDC, extracts, and
reads the SPEF at both corners, as ``flow/repair_fix.tcl`` does. It
reproduces ``FLW-0944`` (setup 5.07 ps, hold 10.00 ps). ``5_route.odb``,
``6_final.odb`` and sign-off's ``layout/final.odb`` are the same file, and
this extraction equals sign-off's ``FF.spef`` below its date line.

.. list-table:: ``scan_in[11]`` to ``u_ctx_state.fence[39]/SI`` at FF (``hold_sessions.sh``, ps)
   :header-rows: 1

   * - Session
     - Corners, and the parasitics present when the SDC asks for the mean arrival
     - Reference register, early arrival
     - Path
     - Worst hold
   * - ``flow``, the routed repair's order
     - SS and FF, none (the SPEF is read after the SDC)
     - ``u_ctx_state.done_slots[16]``, 156.33
     - +12.46
     - +10.00
   * - ``spef_first``
     - SS and FF, extracted
     - ``u_ctx_state.occ[58]``, 146.60
     - +2.73
     - +2.73
   * - ``fast_flow_spef``
     - FF, extracted (the flow's libraries)
     - ``u_ctx_state.fence[346]``, 147.11
     - +3.24
     - +3.24
   * - ``signoff`` (sign-off's libraries, SPEF and database)
     - FF, extracted
     - ``u_ctx_state.fence[346]``, 147.11
     - +3.24
     - +3.24
   * - ``flow_signoff_reference``
     - as ``flow``, with sign-off's register forced
     - ``u_ctx_state.fence[346]``, 147.11
     - +3.24
     - +3.20 (at SS)
   * - ``signoff_flow_reference``
     - as ``signoff``, with the flow's register forced
     - ``u_ctx_state.done_slots[16]``, 156.33
     - +12.46
     - +10.00
   * - ``fast_sdc_first``
     - FF, none
     - ``spare_spread27_sdfhx2_0``, 145.12
     - +1.24
     - +1.24

Every other term is the same in all seven sessions: data 37.61 to 37.62 ps
after the reference's edge, capture clock 171.18 ps, uncertainty 10.00 ps,
clock reconvergence pessimism 0.00 ps, library hold 0.31 ps, and the
SDC's 0.95 and 1.05 derates. Sign-off's copy of the SEQ Liberty, which
drops ten ``when`` lines of the clock gates, moved nothing.

So the whole 9.22 ps between the flow's +12.46 ps and sign-off's +3.24 ps
on this path is the early arrival of the input delay's reference register
(156.33 against 147.11 ps):

.. list-table:: The path's slack, one term at a time (ps)
   :header-rows: 1

   * - Step
     - Slack
     - Change
   * - The routed repair's session
     - +12.46
     -
   * - SPEF read before the SDC: the reference is picked on extracted delays
     - +2.73
     - -9.73
   * - FF alone: the register nearest the FF mean, not the best of both corners
     - +3.24
     - +0.51
   * - Sign-off's libraries, SPEF and database
     - +3.24
     - 0.00

With no parasitics read yet, ``at_mean_arrival`` picks ``done_slots[16]``,
whose extracted FF arrival (156.33 early, 180.01 late) sits 10.4 ps above
the FF mean of 157.76 ps. With extracted delays at both corners it picks
``occ[58]``, 0.51 ps earlier than sign-off's FF-only choice, so that
session reads the path slightly worse than sign-off does. The flow's
+10.00 ps then differs from sign-off's +3.24 ps by 6.76 ps, which is the
9.22 ps of reference on this path less the 2.46 ps by which the path stood
above the flow's worst.

The flow's final report (``6_finish.rpt``, -1.26 ps on this path with
``u_egress.buffer[3][39]``) is a third view. The stage SDCs written from
``4_cts.sdc`` on keep the register that the clock tree stage picked,
``u_egress.buffer[3][39]``, as a fixed pin in 590 input delays, and ORFS
reads ``6_final.spef`` once without ``-corner``:

.. code-block:: text

                  9.85    0.28  138.59 ^ u_egress.buffer[3][39]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          0.00  138.59 v input external delay
                                 -1.26   slack (VIOLATED)

Our copy of that session
(``final_report``) gives -1.26 ps with the reference at 138.59 ps, data
37.14 ps and capture 166.65 ps. Read at each corner
(``final_sdc_each_corner``) the same SDC gives -0.45 ps, with the reference
at 143.42 ps, 3.69 ps before sign-off's.

Proposal for the flow's hold repair
-----------------------------------

These are proposals against the scripts of commit fdf9e31, which built
base 1.1. No flow script was changed.

1. Pick the reference register on the delays that the session times
   with. In ``flow/repair_fix.tcl``, read the SPEF at both corners before
   ``source $::env(WISHRAM_SDC)`` and again after it, which is sign-off's
   order. The routed session then picks ``occ[58]`` and reads the sign-off
   path at +2.73 ps, 0.51 ps below sign-off, so the flow's figure bounds
   sign-off's from below. In ``flow/cts_finish.tcl``, where 3,279 of base
   1.1's hold buffers go in, the SDC is sourced after the leaf moves and
   the macro clock buffers have changed the clock nets and before
   ``estimate_parasitics`` runs again. Estimating first would let the
   reference see the tree that the repair times.
2. Source ``constraints/func.sdc`` again in each later session instead of
   timing the ports against the written SDC's fixed pin. Global routing's
   repair (192 hold buffers, margin 15 ps) and the final report time them
   against ``u_egress.buffer[3][39]``, which the clock tree stage picked.
3. Repair the ports against extracted parasitics. The placement estimate
   reads the long scan-in wires about 11 ps more optimistic than
   extraction, so a port path repaired to the 15 ps margin can reach
   sign-off with 3 ps. The routed buffer stage (``flow/repair_buffer.tcl``)
   already inserts and routes buffers on extracted parasitics. Adding hold
   buffers there for the ports whose extracted hold at FF, in a session
   loaded as sign-off loads a corner, is below the margin would aim the
   repair at what sign-off measures. Otherwise the ports need about 11 ps
   more margin than the rest at the clock tree stage.
4. Hold the routed figure to the margin in the configuration.
   ``flow/config.mk`` sets ``REPAIR_HOLD_MARGIN = 5`` and says that much
   hold is kept, but ``flow/repair_fix.tcl`` stops only on negative hold
   (``FLW-0945``). Comparing against that margin, in a session loaded as in
   item 1, would have stopped the base 1.1 build at +2.73 ps.

Not checked
-----------

- The clock tree stage's own view of the hold path. Reloading
  ``4_cts.odb`` with ``4_cts.sdc`` and the placement estimate
  (``cts_placement_estimate``) gave a worst hold of -13.29 ps where that
  stage's log ends at +14.88 ps, so that session does not reproduce the
  stage and its figure for the path (+17.69 ps) is not used. The estimate
  figures above rest on the final database only.
- Global routing's estimate, which needs the router's guides in the
  session, was not reproduced.
- Why the global placement took another course is not traced beyond its
  inputs. The hook gates are the only difference there, and we did not
  place 1.0.1 with them added to prove it.
- Sign-off's other groups did not run on the rebuilt 1.0.1, only
  ``timing``. Its SS hold, TT and ``shift`` figures are not compared.
- The 1.0.1 flow's own hold estimate (``FLW-0944`` hold 10.5 ps against
  sign-off's 9.1 ps) was not decomposed.
