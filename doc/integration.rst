Integration notes
=================

These notes are for the chip team that places 32 Wishram-RTX slices. The
ports and registers are specified in Wishram-RTX interface, and the
internals in Wishram-RTX plan.

Outline and pins
----------------

A slice is a 326.16 x 81.54 um strip (run place_04). Its pins are placed so
that the slice sits between the PDCP engines to the north and the F1-U
termination to the south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North, over the central column
     - ``enq_*``, ``free_*``, ``clk`` and ``rst_n`` (these two at the centre)
   * - South
     - ``rpt_*`` over the central column, ``egr_*`` along the edge
   * - West
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``, ``test_mode``

Signal routing inside the slice uses M2 to M7. The slice's power grid has
an M8 and M9 mesh that stands for the chip's grid, and the static drop is
judged with supplies fed on M9 at bump sites 50 um apart. The chip's share
of the 3% drop budget must be agreed, because the drops of the levels add.

Timing budgets
--------------

Every port is timed against the mean clock arrival at the slice's
registers, with the outside budgets below, a ``BUFx4_ASAP7_75t_R`` driver
and a 4 fF load. The budgets are the same at both speed grades, 800 MHz
(``clk`` at 1.25 ns) and 850 MHz (1.176 ns), so at 850 MHz the slice's own
share of each port path is 74 ps shorter.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside budget
   * - Enqueue
     - 500 ps, both directions
   * - Report and egress
     - 560 ps, both directions
   * - Free list
     - 690 ps, both directions
   * - Register ring
     - 2.5 ns of the 5 ns ``ring_clk``
   * - Scan
     - Half of the clock period

``rst_n`` and ``ring_rst_n`` are asynchronous and enter two-flop
synchronizers. Each must be held low for at least 20 ns with both clocks
running. The two clocks are asynchronous to each other.

Egress and payload reads
------------------------

The F1-U termination returns ``egr_credit`` when a beat leaves its input
buffer, and raises ``egr_done`` with the bearer on ``egr_done_bearer`` once
it has read a retransmission's payload. The slice keeps that buffer until
the done arrives, so the termination must wire the done from the end of
its payload read, not from its descriptor queue. New traffic gets no done.
The done may come any time after the beat. A late done holds back only the
frees of its own bearer, but one that is late enough stalls the enqueue
port, as below.

While a retransmission's done is outstanding, its bearer's ring does not
drain. The ring must hold the bearer's normal occupancy and everything the
bearer enqueues until the done, so for a bearer that takes ``r``
descriptors a cycle the termination must return each done within

::

   L < (32 - rD) / r - h

cycles of the beat, with ``rD`` and ``h`` as derived in Wishram-RTX plan
(Payload-read envelope). With 64 evenly loaded bearers this is about 1,700
cycles (2.1 us at 800 MHz), and for a bearer that takes an eighth of the
port about 150 cycles (190 ns). These limits hold for steady traffic. One
bearer's descriptors arrive in bursts, so some rings fill below them, and a
design should stay well inside.

A bearer that gets a new lost range before the done of its last
retransmission keeps its ring held through both reads, so the reads must
also be short against the gap between one bearer's lost ranges. For
example, with 64 bearers and a fifth of the report beats lossy, each
losing one or a few of the SNs that it delivers (Wishram-RTX plan,
Payload-read envelope), reads of 16 to 200 cycles kept egress at 1.000 on
all 64 bench seeds, while reads of 100 to 400 cycles took 9 of the 64 windows of 6,000 cycles below 0.99 (run
r20_envelope).

Outside this envelope nothing is lost. The held bearer's next descriptor
waits for a free slot, ``enq_ready`` falls, and every bearer behind it
waits too, because the port takes descriptors in order. New traffic stops
on egress, so egress falls with enqueue while retransmissions continue.
Both rates recover once the done arrives and the ring drains, and
``ENQ_FULL_STALLS`` counts the stalled cycles.

Register ring
-------------

The slices form one daisy chain on ``ring_clk``: connect ``ring_out`` and
``ring_out_valid`` of one slice to ``ring_in`` and ``ring_in_valid`` of the
next. A frame is addressed by hop count, so the slices need no strap, and
the controller sends one frame at a time. The cycles that each slice adds
to a frame's trip are given in the interface (Wishram-RTX interface,
Register ring).

Software control of the walk-urgency rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the ECO revision turns its walk-urgency rule on and off
with ``CTRL`` bit 2, ``URGENT_EN`` (Wishram-RTX interface, Software
control of the rule). It resets to 0, so after a core reset the ECO
revision grants at every bank as the base does, and one mask set serves
both decisions on the change. To turn the rule on, software reads
``CTRL`` and writes it back with bit 2 set. Bits 0 and 1 then keep their
values, so the write is allowed while traffic runs. The rule takes effect
at the banks two core cycles after the write reaches the register file,
and clearing the bit takes effect in the same way. A ring reset keeps the
bit, so only a core reset needs the write again. In the base revision the
bit reads 0 and a write to it does nothing, so the same software runs on
both revisions.

Scan
----

Each slice has 15 chains on ``clk`` and one on ``ring_clk``, from
``scan_in[n]`` to ``scan_out[n]``. In shift mode both clocks run at 10 ns,
``scan_en`` and ``test_mode`` are high, and ``test_mode`` opens every clock
gate.

Hand-off views
--------------

``make views`` writes the views of the routed slice from its final
database (``6_final.odb``) and extraction (``6_final.spef``) into
``build/views/wishram``. The ECO revision gets the same files, with the same
names, in ``build/views/wishram_eco``.

Each revision is one layout for both speed grades. A top at 800 MHz takes
``build/views/wishram`` or ``build/views/wishram_eco``; a top at 850 MHz
takes ``build/views/wishram_850`` or ``build/views/wishram_eco_850``.
The two sets of a revision hold the same Liberty, LEF, netlist, GDS and
SPEF (copied), and differ only in the SDC files, which are written at the
grade's core period (``CORE_PERIOD_PS`` of 1250 or 1176). ``make
check-views`` checks all four sets, each against its grade's limits.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written by
   * - ``wishram_SS.lib``, ``wishram_TT.lib``, ``wishram_FF.lib``
     - Timing model at the kit's SS, TT and FF corners: setup and hold at
       every input, clock-to-output at every output, and the clock
       insertion delay
     - ``write_timing_model``, one OpenROAD session per corner
   * - ``wishram.lef``
     - Abstract: outline, pins and obstructions
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``wishram.v``
     - Gate netlist without taps and fill (the cells that have no Liberty
       view)
     - ``write_verilog -remove_cells``
   * - ``wishram_func.sdc``, ``wishram_shift.sdc``
     - Constraints of each mode, with the tree built
     - ``write_sdc``
   * - ``wishram.gds``
     - Layout
     - Copy of ``6_final.gds``
   * - ``wishram.spef``
     - Parasitics of the routed slice
     - Copy of ``6_final.spef``

How the timing models are made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner has a session of its own, because with several corners loaded
in one session a fast view gets the slow corner's clock-to-output. The
session reads the final SPEF and the functional SDC without its
``set_driving_cell`` and ``set_load``. The driving cell and the load stand
for the top's driver and load, and the top times its own, so they must not
end up inside the arcs. While OpenSTA writes the model it also sets the
SDC's port delays aside.

The models carry the slice's OCV as its sign-off applies it: early and
late derates of 5% on cell and net delays, and of 10% on the memory macros.
OpenSTA's ``write_timing_model`` cannot carry them by itself, because it
sets the SDC's derates aside while it times the arcs. In a trial session
on the release 1.0 base database, a TT model written with the derates in
force was identical, byte for byte, to one written after
``unset_timing_derate``. Each session therefore
writes the slice's delays to an SDF, scales the early (min) delays by the
early derates and the late (max) delays by the late ones, and reads the SDF
back with the derates removed. The SDF's timing checks are left out,
because OpenSTA's reader would give every hold check its late value. With
the annotated delays, each session's worst setup and hold slack equal
those with the SDC's derates (14.51 and 15.49 ps for the base at SS, run
record release_1_0_1), and the log shows both. OpenROAD's ``read_sdf``
rejects ``-cond_use min_max`` in its own argument check, so the script
calls the reader behind it (``sta::read_sdf_file``) directly, which a
later OpenROAD version may change.

A setup arc is thus the late data arrival against the early clock, and a
hold arc the early data against the late clock. The clock-to-output arcs
and ``max_clock_tree_path`` are late, and ``min_clock_tree_path`` is early.
A top that derates its cells must give the slice's instance a derate of
1.0 (on its library cell, for example), or OCV is counted twice.

The SDC views count every port budget from the mean clock arrival at the
slice's registers (the ``-reference_pin`` of each delay). The timing models
carry the earliest and latest register arrival as ``min_clock_tree_path``
and ``max_clock_tree_path`` on ``clk`` and ``ring_clk`` (207.1 and
283.8 ps for ``clk`` at SS, with OCV). With an ideal clock, OpenSTA takes
the top's clock edge as the edge at the slice's registers and moves the
edge at the clock pin earlier by the insertion delay (the minimum for a
setup check, the maximum for a hold check and for clock-to-output). A top
with ideal clocks can therefore give the slice's ports their budgets as
plain input and output delays. We have not tried a top with a propagated
clock.

The clock-to-output arcs give the latest arrival only, and OpenSTA uses
them for hold as well, so a top's hold check on the slice's outputs is
optimistic. ``write_timing_model`` writes no earliest arrival, and a
Liberty ``rising_edge`` arc has one delay table for both checks. The
slice's own sign-off holds every output against a minimum output delay of
0. The table gives the earliest clock-to-output of each output group at FF
with OCV and the SDC's 4 fF load, from the slice's own timing of the final
database (``make check-views``, run record release_1_0_1). A top can turn them into
minimum delays for its hold checks on paths from the slice.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - Base
     - ECO
   * - ``enq_ready``
     - ``clk``
     - 196.5 ps
     - 196.8 ps
   * - ``free_valid``, ``free_ptr``
     - ``clk``
     - 196.1 ps
     - 195.8 ps
   * - ``rpt_ready``
     - ``clk``
     - 194.6 ps
     - 194.6 ps
   * - ``egr_valid``, ``egr_data``
     - ``clk``
     - 186.6 ps
     - 186.6 ps
   * - ``scan_out[14:0]``
     - ``clk``
     - 206.4 ps
     - 206.4 ps
   * - ``ring_out``, ``ring_out_valid``
     - ``ring_clk``
     - 84.3 ps
     - 84.3 ps
   * - ``scan_out[15]``
     - ``ring_clk``
     - 99.2 ps
     - 99.2 ps

The latest clock-to-output is exact at the pin's own load, where
``write_timing_model`` anchors its load table. At the SDC's 4 fF the table
misses the load's delay along the slice's output wire. On the base views
it reads 5.3 to 6.3 ps short on the egress outputs and at most 1.6 ps
short on the others (run record release_1_0_1), so a top should keep that much setup
margin on the egress outputs.

OpenSTA writes no ``pg_pin``, so ``flow/liberty_supply.py`` rewrites each
model right after it is written. ``VDD`` and ``VSS`` become ``pg_pin``
groups of type ``primary_power`` and ``primary_ground``, the library gets
the ``voltage_map`` of the kit's cell libraries at its corner (``VDD`` at
0.63, 0.70 and 0.77 V at SS, TT and FF, ``VSS`` at 0 V), and every signal
pin gets ``related_power_pin`` and ``related_ground_pin``. A comment at the
top of each model names the script. The netlist has no supply ports, and
the abstract has both as power pins on M9.

A few ports look odd in the models:

* ``egr_data[71]`` is tied low inside the slice, and ``enq_data[71:70]``
  and ``rpt_data[79]`` drive nothing. None of them has an arc.
* ``scan_en`` and ``test_mode`` have no arcs, because the functional SDC
  holds them at 0.
* ``rst_n`` and ``ring_rst_n`` have setup arcs that come from the
  one-period bound of the functional SDC. They are asynchronous and have
  no budget.

The abstract obstructs M1 to M9 over the whole slice, so the top routes
nothing across it. The ``VDD`` and ``VSS`` pins are the M9 straps of the
slice's own mesh.

Two revisions
~~~~~~~~~~~~~

The base revision (``wishram``) and the ECO revision (``wishram_eco``)
both have the module and macro name ``wishram``. The ECO keeps the ports,
pins and outline of the base (Wishram-RTX plan, ECO revision), so its
abstract must be identical to the base's, obstructions included, and a top
can swap one set of views for the other without touching its floorplan.
The netlist, the timing models, the GDS and the SPEF differ, because the
ECO changes cells of the walk engines, the bank arbiters and the enqueue
unit.

Macros
~~~~~~

The GDS holds the slice's own layout but not the layouts of its 13 SRAM
macros. The kit has no layout for ``fakeram_256x64``, ``fakeram_32x46`` and
``fakeregfile_64x64``, so the flow writes the GDS with ``GDS_ALLOW_EMPTY``
and the three cells are referenced without being defined. The top must
merge the memories' real layouts under these names, and the slice's DRC
and LVS treated the macros as black boxes.

The macros have one typical Liberty view, which the flow reads at SS, TT
and FF alike with a 10% derate. Every port of the slice is registered in a
flop, so no setup, hold or clock-to-output arc of the timing models
passes through a macro, and those arcs rest on the kit's standard-cell
corners. What does rest on the
typical macro views is the slice's internal timing (the sign-off slacks,
and the slack that ``make views`` prints for each corner), its power and
its IR drop. These figures are estimates.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` runs ``tests/check_views.py`` on each revision's
views, against that revision's final database and the other revision's
views. It prints one line for each of these items and fails on any
mismatch, and on any file, section or session that it cannot read.

.. list-table::
   :header-rows: 1

   * - Item
     - Compared
   * - Abstract against the database
     - Name, direction, use and shapes of every pin against the block
       terminals, and SIZE against the die
   * - Netlist against the abstract
     - Module name, port bits and directions (the supplies are only in the
       abstract)
   * - Timing models against the netlist
     - Pins, directions and bus ranges, at each corner
   * - SDC against the limits
     - Clock periods, uncertainties, and the minimum and maximum delay of
       every port bit with a budget in ``signoff/wishram.limits.toml``
   * - Timing models against the budgets
     - Arc types, clock pins, and the rules below at each corner
   * - Read as a macro
     - At each corner, a top with one instance of ``wishram`` is linked
       against the kit, placed and timed in OpenROAD without an error,
       and its slacks must equal the margins of the rules
   * - GDS and SPEF
     - Top cell and undefined cells of the GDS, design name and ports of
       the SPEF
   * - Own timing with OCV
     - At each corner, the worst setup and hold arc of every input group
       and the latest clock-to-output of every output group, against the
       slice's own timing of its final database with the sign-off SDC's
       derates
   * - Supply pins
     - At each corner, ``pg_pin`` types, ``voltage_map`` against the kit's
       cell libraries, related supplies on every signal pin, the comment
       that names the script, and ``VDD`` and ``VSS`` read by OpenROAD as
       the macro's power and ground (Liberty direction and LEF ``USE``)
   * - Against the other revision
     - Abstract text, netlist ports and Liberty pins identical

The rules take ``T`` as the period, ``U`` as the clock uncertainty, and
``Le`` and ``Ll`` as the model's earliest and latest register arrival.
The budgets count from one reference register, whose arrival lies between
the two, so the setup rules take the end that is worse for them. The hold
rule takes ``Re``, the reference register's own early arrival with the
derates, from the slice's own timing at that corner. With OCV, ``Le`` lies
about 16 ps before ``Re`` at SS, and a rule on ``Le`` fell 0.6 ps short on
``scan_in[14]`` at SS although the slice meets that budget. Any other arc
type fails the check.

.. code-block:: text

   input setup    Ll + input max + setup arc                 <= T - U(setup)
   input hold     Re + input min                             >= hold arc + U(hold)
   output setup   clock-to-output + output max               <= T + Le - U(setup)

The clock-to-output is read at the SDC's 4 fF plus the pin's own
capacitance, as OpenSTA reads it. An input or output with a budget but no
arc passes only when the SDC holds it constant, when it drives nothing, or
when a tie cell drives it.

For the OCV item, a port group is one interface's inputs or outputs on one
clock (``enq``, ``free``, ``rpt``, ``egr``, ``ring``, and ``scan`` on each
clock), without the ports that the SDC holds constant. The slice's own
timing gives every port a delay of 0 from its clock, leaves out the SDC's
driving cells and loads as the models do, and reads the clock-to-output at
the pin's own load. Each figure must agree with the model within 0.5 ps,
and must move by more than that when the derates are removed, so a model
written without them fails. The item also prints each group's earliest
clock-to-output at the SDC's load.

In the release 1.0.1 run (run record release_1_0_1), 47 of 47 items
passed on each revision. The own timing agreed with the models within
0.01 ps at every corner, and the derates moved its figures by 3.9 to
34.3 ps. The worst margins of the rules on the base were:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
   * - SS
     - 55.6 ps (``free_ready``)
     - 15.6 ps (``scan_in[14]``)
     - 144.7 ps (``egr_data[70]``)
   * - TT
     - 185.7 ps (``free_ready``)
     - 13.6 ps (``scan_in[14]``)
     - 291.2 ps (``egr_data[70]``)
   * - FF
     - 252.5 ps (``free_ready``)
     - 9.8 ps (``scan_in[7]``)
     - 373.0 ps (``egr_data[70]``)

These margins include the models' OCV. The ECO's were within 1.5 ps of
the base's, on the same ports.

``make check-views-bad`` checks eight damaged copies (a renamed pin and a
renamed macro in the abstract, a pin dropped from the TT model, an
``egr_valid`` arc 600 ps slower at SS, an arc type that the check does not
read, an ECO abstract with another outline, an SS model written without
the derates, and a TT model without its supply pins), and each must fail
on the line that names it.

The check does not cover hold at the outputs, the shift-mode SDC beyond
its presence, the values in the SPEF, the geometry in the GDS (the
sign-off's DRC and LVS cover it), or the netlist's function (the
sign-off's equivalence check covers it). Release 1.0 (commit 169fe77) and
the runs at commits fbe89ff and 92bb00c had models without OCV and supply
pins, and an earlier check of 41 items, which passed on the views of each
revision.

Power
-----

The figures below come from the sign-off's power check in the release 1.0
build (``make signoff`` from an empty build at commit 169fe77, run record
release_1_0), at the TT corner (0.7 V, 25 C) with the routed TT
parasitics, 800 MHz on ``clk`` and 200 MHz on ``ring_clk``. The activity
is the sign-off bench's sustained workload run on the final netlist
(31,629 cycles at full enqueue and egress rate, with a 2,048-beat loss
phase). The split by group is read from the per-instance table that the
check writes (``power/instances.tsv``). The release 1.0.1 run (run record
release_1_0_1) gave the same totals on the same layouts.

.. list-table:: Power of one slice at TT, mW
   :header-rows: 1

   * - Group
     - ``wishram``
     - ``wishram_eco``
     - Basis
   * - Standard cells, total
     - 14.01
     - 14.04
     - Kit Liberty, workload activity
   * - of which the clock network
     - 4.88
     - 4.88
     - Kit Liberty
   * - of which leakage
     - 0.12
     - 0.12
     - Kit Liberty
   * - Macros, from their own models (estimate)
     - 36.33
     - 36.33
     - Typical macro views
   * - of which macro leakage (estimate)
     - 1.68
     - 1.68
     - Typical macro views
   * - Macros, stated power (estimate)
     - 19.00
     - 19.00
     - Limits file, ``[power]``
   * - Slice total
     - 69.33
     - 69.36
     - Sign-off figure ``power_mw``
   * - 32 slices
     - 2,219
     - 2,220
     - Slice total times 32

Only the standard cells' 14 mW rests on the kit's characterized cells
and the workload. Every macro figure is an estimate. The macros' views
charge the clock pin on every edge whether or not the memory is accessed
(2.69 pJ a cycle for each ``fakeram_256x64``, so 2.15 mW at 800 MHz), so
their 36.3 mW does not follow the access rate. The sign-off then adds the
stated power that the specification assumes for the IR-drop target (2.0 mW
for each of the 8 descriptor banks and 0.6 mW for each of the other 5
macros). Both macro rows stand for the same 13 memories, so their sum
(55.3 mW) most likely counts part of the memories' power twice. A chip
budget should use the memories' own figures once they are known. The
sign-off's leakage figure (1.79 mW) is the sum of the
macros' 1.68 mW and the standard cells' 0.12 mW.

Spare cells
-----------

From release 1.1 the base carries spare cells for changes after its masks
are made. Every spare is SLVT and named ``spare_<cluster>_<type>_<n>``,
with one tie-low cell ``spare_<cluster>_tie`` in each cluster that drives
every input of its cluster. Outputs are open. Spare flops are ``SDFH``
scan flops on the ungated ``clk`` net and in the scan chains, with D tied
low, so a change rewires only D and the loads of QN, and the chains stay
as they are. ``make spare-report`` lists them by master and region.

In the placed base of release 1.1 (run record place_11, the same as that
of commit d2a5801's scripts) there are 691 spare cells, 63 of them tie
cells (108.1 um2, 1.41% of the placed instances):

.. list-table::
   :header-rows: 1

   * - Where
     - Cells
   * - 37 clusters over the rows (4 in each band quarter, 5 in the south
       band west, 16 in the central column, 2 in each of channels 0-1 and
       6-7)
     - each two ``SDFHx2``, two each of ``NAND2x2``, ``NOR2x2`` and
       ``INVx4``, one each of ``AOI22x1``, ``OAI22x1``, ``BUFx4f`` and
       ``XOR2x2``
   * - Field at the bank arbiters (x 233 to 241 um, y 53 to 59 um), for
       each bank
     - three ``AO21x1``, ``OA222x2``, ``SDFHx4``
   * - The same again 22 um south (y 31 to 37 um)
     - the same
   * - Field at the enqueue write stage and at each walk engine, twice
     - the cells of the walk-urgency change there (enqueue: 13, engine:
       13 with three flops)

Sixteen hook gates (``hook_enq_request_<k>``, ``hook_free_request_<k>``)
stand behind the enqueue and free request flops, each an ``OR2`` with its
second input on a tie-low net. They are part of the base's function and
timing and pass the request unchanged.

The walk-urgency change (``wishram_eco``) takes the free spare of each
master nearest to the centre of its loads and ties the hook gates' second
inputs to the banks' urgent terms. In the release 1.1 build (run record
eco_05, fourth attempt) it took 95 spares: 92 from the field's first copy
(28 ``AO21x1``, 20 ``INVx1``, 8 ``OA222x2``, 6 ``OR2x2``, 4 each of
``AO221x1`` and ``OR3x1``, 3 ``AOI21x1``, one each of ``AO222x2`` and
``AO22x1``, 11 ``SDFHx4`` and 6 ``SDFHx2``) at a median of 1.4 um and at
most 7.5 um from their points, and three from spread cluster 27 (x 227 to
230 um, y 70 to 71 um, beside the enqueue request flops): its ``BUFx4f``
and both ``INVx4``, as repeaters on the requests of banks 4 and 5. It
took 21 hold buffers behind the patch gates out of function with their
inputs tied low; they keep their places. The field's second copy, 22 um
south, and the other 36 spread clusters are untouched: 533 spares (with
their 63 tie cells) remain
for later changes.

``URGENT_EN`` (release 1.3) took 23 more spares on release 1.2's ECO
revision (run record urgent_trial): a flop, two ``INVx4``, an
``OAI22x1`` and a ``NAND2x2`` of spread cluster 19 for the register and
its write and reset terms, five gates of cluster 36 for the read-back, the
``BUFx4f`` of clusters 35, 33, 31 and 29 and one of field 24 as repeaters
along the strip, and eight ``AO21x1`` of the field's second copy as the
bank gates. ``eco/urgent_patch.tcl`` finds the base terms that it needs by
their structure and stops if one is not as expected.

A later change is made the same way: map its logic onto the spare masters,
take the nearest free spare of each, move its inputs from the tie net to
the change's nets, and route the changed nets with the clock nets held
(``eco/eco_patch.tcl`` with ``ECO_METAL_ONLY=1`` shows each step). Two
lessons of release 1.1 apply to any such change. First, clear the
routed database's stored pin access before the router works beside held
clock nets (``reset_pin_access`` in ``eco/hold_clocks.tcl``), or its
write-back crashes (``make check-held-clock-route-bad`` shows it). Second,
tap a far signal where it already runs: a buffered copy near the new gate,
or the buffer behind a weak flop, with a spare repeater when that buffer
also drives timing-critical logic; a 22 um wire on an ``SDFHx1`` output
cost 57 ps in the second attempt.

Releases
--------

Release 1.3.1 (run record release_1_3_1) keeps both layouts of release
1.3: its release run rebuilt them with the same final databases and
netlists, so a top that holds release 1.3's views needs no new view. It
states more of the interface's rules, and our own four-state check now
simulates each revision's final netlist.

Release 1.3 (run record release_1_3) replaces only the ECO revision's
views of release 1.2 (netlist, Liberty at every corner, SPEF and GDS of ``wishram_eco``). The
base revision is release 1.2's, with the same final database, netlist,
DEF, constraints and parasitics, so a top keeps its base views. The ECO
revision's abstract, pins and outline do not change. ``URGENT_EN`` was
made in metal on release 1.2's ECO revision, so its masks are release
1.2's ECO masks with the metal layers M1 to M7 and the via layers V1 to V6
made again (run record urgent_trial). 518 spares remain for later
changes: 38 ``BUFx4f``, 71 ``INVx4``, 71 ``NAND2x2``, 72 ``NOR2x2``, 37
``AOI22x1``, 36 ``OAI22x1``, 37 ``XOR2x2`` and 78 ``SDFHx2`` in the spread
clusters, and in the fields 20 ``AO21x1``, 20 ``INVx1``, 8 ``OA222x2``, 11
``SDFHx4``, 6 ``OR2x2`` and 13 other gates.

Release 1.2 replaces release 1.1 in full; its release run, one ``make
signoff`` from an empty build at commit 5e273b9, ended ``SIGNOFF PASS``
on all four configurations with the release bars (run record
release_1_2). Its base was laid out again at the 850 MHz grade's period, with
699 spare cells (a ``BUFx4f`` added at each enqueue hook) and the same
16 hook gates, so placement, netlist, timing and views differ from
release 1.1's, and a top must replace both revisions' views rather than
mix them. Each revision is one layout for both grades; the 850 MHz view
sets differ from the 800 MHz ones only in their SDC files (Hand-off
views). Ports, pin order, clocks, modes and the outline do not change,
and the ECO revision is again a metal-only change of its base.

Release 1.1 replaces release 1.0.1 in full: its base carries 691 spare
cells (63 of them tie cells) and 16 hook gates, so its placement, netlist, timing and views differ from
release 1.0.1's, and a top that takes release 1.1 must replace both
revisions' views of release 1.0.1 (LEF, Liberty at every corner,
netlists, parasitics) rather than mix them. Ports, pin order, clocks,
modes and the outline do not change. The ECO revision of release 1.1 is a
metal-only change of its base: every cell, including the macros and the
clock tree, and every clock wire and via sit where the base has them.

Release 1.0.1 keeps both layouts of release 1.0: the final netlists and
DEF files of both revisions are byte-identical to release 1.0's. Its
timing models carry the slice's OCV and supply pins (Hand-off views), the
earliest clock-to-output of every output group is given above, and the
power split is new. The interface now states where the arbiters' pointers
stand after a core reset, and the benches check it and every read of a
contended walk. It was judged in one ``make signoff`` in a fresh clone at
commit deda312, with the base stages skipped by their content keys: each
revision ends ``SIGNOFF PASS`` with the release bars, and our own checks,
the ECO's grant and frozen-item checks and the views check pass (run
record release_1_0_1). Views of release 1.0 should be replaced, and a top
that derated the slice's instance for OCV must stop doing so.

Release 1.0 holds both revisions, judged in one ``make signoff`` in a
fresh clone with an empty build at commit 169fe77: each ends ``SIGNOFF
PASS`` with the release bars, and our own checks, the ECO's grant and frozen-item checks
and the views check pass (run record release_1_0). The base revision
(``wishram``) is the one to integrate until the customer accepts the
change. The ECO revision (``wishram_eco``) keeps the base's abstract, pins
and outline, so its views replace the base's without a floorplan change.
Its setup slack at SS is +1.2 ps against the base's +14.5 ps, so a top
that takes it should time the slice flat or with its own views.
