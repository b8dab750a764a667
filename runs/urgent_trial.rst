URGENT_EN trial on the ECO revision of release 1.2
==================================================

We tried ``URGENT_EN`` (Wishram-RTX interface, Software control of the
rule) as a metal-only change on the walk-urgency change's routed database
of release 1.2 before making it a stage of the ECO revision. The trial is
``make urgent-trial`` with ``URGENT_TRIAL_BASE`` on a copy of release
1.2's ECO results, whose ``5_4_eco_patch.odb`` has the same MD5 sum
(4624bb1a...) as the release run's. The scripts are those of commit
2861b09 (``eco/urgent_patch.tcl``, ``eco/urgent_report.tcl``,
``eco/urgent_layers.py``), and ``make urgent-report`` timed the result
from extracted parasitics at 1.25 ns and 1.176 ns with both corners
loaded, the parasitics read before and after the constraints as
``eco/eco_fix.tcl`` reads them. The same report ran on the walk-urgency
database alone (``URGENT_BEFORE=1``) for the figures before the change.

The routed trial database and the ECO revision's ``5_5_eco_urgent.odb``
of ``make eco-urgent`` on the same build have the same MD5 sum
(3b1134f3...), so the trial's figures are the revision's database too.

What the change takes
---------------------

The stage found the terms it needs in the base netlist by structure and
stops if any is not as expected: the hold term of ``CTRL`` (``_36979_``,
high unless ``CTRL`` is written), the buffered core reset (``net9688``),
the two address terms of ``CTRL`` (``_21158_``, ``_21187_``) and the
buffered valid term of the read data register (``net10490``). It took 23
spares and routed 48 nets with the 560 clock nets held. The detailed
router ended with 0 violations after 252 in its first pass, and
``check_antennas`` found none.

.. list-table:: Spares taken (trial report at 1.25 ns)
   :header-rows: 1

   * - Role
     - Spare
     - Place (um)
     - Farthest load (um)
   * - ``URGENT_EN`` register
     - ``spare_spread19_sdfhx2_0``
     - 32.2, 50.9
     - 55.9 (the next flop of its scan chain, as before)
   * - Write, next value, reset and D
     - ``spare_spread19_invx4_0``, ``_oai22x1_0``, ``_nand2x2_1``,
       ``_invx4_1``
     - 33.2 to 35.3, 50.9 to 51.2
     - 3.1
   * - Read-back into ``ack_rdata[2]``
     - ``spare_spread36_nor2x2_0``, ``_nor2x2_1``, ``_nand2x2_0``,
       ``_nand2x2_1``, ``_invx4_1``
     - 33.2 to 34.8, 70.6 to 70.9
     - 11.2
   * - Repeaters
     - ``BUFx4f`` of clusters 35, 33, 31 and 29 and of field 24
     - see below
     - 46.0 (last, to the bank gates)
   * - Bank gates
     - eight ``AO21x1`` of the field's second copy (fields 1, 3 and 9),
       both AND inputs on the term
     - 232.3 to 240.9, 32.0 to 38.5
     - 16.6 to 23.0

The register sits 18.9 um from ``ctrl[0]``. Cluster 36 beside ``ctrl[0]``
also has free flops, but their scan outputs pass a hold buffer, and the
stage takes only spare flops whose scan output goes straight to a scan
input. The ``OR2x2`` spares that are still free sat farther from the
urgent registers than the ``AO21x1`` of the second copy.

Repeater chain
--------------

.. list-table:: Chain from the register to the bank gates (SS, 1.25 ns)
   :header-rows: 1

   * - Stage
     - Place (um)
     - Routed wire after it (um)
     - Wire, cell delay (ps)
   * - ``spare_spread19_sdfhx2_0`` (QN, 4 loads, 16.9 fF)
     - 32.2, 50.9
     - 100.3 (its own next value, the read-back, the first repeater and
       the scan chain)
     - cell 92.4
   * - ``spare_spread35_bufx4f_0``
     - 56.6, 70.3
     - 44.4
     - 9.5, 37.5
   * - ``spare_spread33_bufx4f_0``
     - 98.6, 70.6
     - 48.7
     - 5.3, 27.4
   * - ``spare_spread31_bufx4f_0``
     - 142.9, 70.1
     - 44.1
     - 7.9, 28.7
   * - ``spare_spread29_bufx4f_0``
     - 186.6, 70.3
     - 44.0
     - 3.1, 27.1
   * - ``spare_field24_bufx4f_2``
     - 223.6, 64.1
     - 55.1 (8 loads, at most 46.0 um away)
     - 5.3, 29.8
   * - Bank gate ``AO21x1`` to the urgent register's D
     - 240.6, 35.5 (worst)
     -
     - 9.3, 40.7, then 1.3

The wire column is the routed length of each stage's output net. The
register to the farthest urgent register takes 325.2 ps at SS, and that
path keeps +831.6 ps at 1.25 ns. The stages are about 44 um apart
(``ECO_URGENT_STEP_UM`` = 45). The largest slew at SS is 93.6 ps, at the
first repeater's input behind the register's own 100 um net. Behind the
repeaters it stays between 21.8 and 43.0 ps.

Timing
------

.. list-table:: Worst slack (ps), release 1.2's ECO revision against the trial
   :header-rows: 1

   * - Endpoint
     - Before, 1.176 ns
     - Trial, 1.25 ns
     - Trial, 1.176 ns
     - Hold at FF, before and trial
   * - Whole block, setup at SS
     - +20.7
     - +95.0
     - +21.0
     -
   * - Whole block, hold at FF
     -
     -
     -
     - +9.7, +9.8
   * - Banks' urgent registers (8)
     - +203.0 to +207.5
     - +213.1 to +222.1
     - +139.1 to +148.1
     - +31.7 to +38.3, +57.1 to +67.5
   * - ``ack_rdata[2]``
     - +329.2
     - +352.6
     - +278.6
     - +25.3, +43.3
   * - ``URGENT_EN`` register
     -
     - +672.0
     - +598.0
     - +41.2

The bank gate costs the urgent registers 60 to 65 ps at 1.176 ns. They
keep at least +139.1 ps, far above the 5 ps that we aim for. The block's
worst setup path stays where it was, from ``u_free.next[0]`` to
``u_free.bank_request[1]``, and its worst hold stays on the scan input
``scan_in[14]``. The change adds no path near either.

Nets and layers
---------------

``make urgent-report`` writes the routed DEF of both databases and
compares every net's pins and routing (``eco/urgent_layers.py``). Against
release 1.2's ECO revision, 48 of 56,947 nets differ: 27 new nets of the
change and 21 nets whose pins changed (the five base terms above, the
``QN`` net of the register's scan output, the eight urgent terms
``eco_bank<k>_next_urgent_n_next`` that now feed the bank gates, and the
tie nets of the spares' clusters and fields). No special net differs, so
the power grid is untouched.

.. list-table:: Layers that the change touches
   :header-rows: 1

   * - Layer
     - Nets
   * - M1, M2, M3 and the vias VIA12 and VIA23
     - 48
   * - M4, VIA34
     - 34
   * - M5, VIA45
     - 24
   * - M6, VIA56
     - 12
   * - M7, VIA67
     - 5

So the masks to make again are the metal layers M1 to M7 and the via
layers V1 to V6. M8, M9 and the front-end layers do not change. The M1
items are the landing pads of ``VIA12`` at the cells' pins.

Spares left
-----------

Counting every spare whose data inputs are on a tie net and whose outputs
are open or feed only the scan chain (through hold buffers too), 541 spares
were free on release 1.2's ECO revision and 518 are free after the change,
besides the 63 tie cells. Of those, 38 are ``BUFx4f``, 71 ``INVx4``, 71
``NAND2x2``, 72 ``NOR2x2``, 36 ``OAI22x1``, 37 ``AOI22x1``, 37 ``XOR2x2``
and 78 ``SDFHx2`` in the clusters, and 20 ``AO21x1``, 8 ``OA222x2``, 11
``SDFHx4``, 20 ``INVx1``, 6 ``OR2x2`` and 13 other gates in the fields.

Decision
--------

The change meets at both grades with large margins on its own paths and
leaves the block's worst paths as they were, so it goes into the ECO
revision unchanged as the stage ``eco-urgent`` of ``make eco-revision``,
between ``eco-patch`` and ``eco-fix``. No second attempt was needed.
Sign-off of the ECO revision is recorded in the run record of release 1.3.
Not checked in this trial: the function of the change, which the ECO
bench, ``equiv`` and ``rtl`` of sign-off judge.
