Placement of base 1.1: spare cells
==================================

The placed base of release 1.1 (``3_place.odb``), built by ``make base``
from an empty ``build/`` in a fresh clone of commit 2ffb46b on eight
pinned threads on 2026-12-25 (the base of run record eco_05). The report
below is the output of ``make spare-report`` (``flow/spare_report.tcl``)
on that database, copied here unchanged; the picture is
``runs/wishram_place.png`` from ``make place-image`` (``flow/place_image.tcl``
and ``flow/place_image.py``), with the spares as yellow squares.

How the spares are made
-----------------------

``flow/spare_field.tcl`` and ``flow/spares.tcl`` run after global
placement and before the scan stitch. The field holds, for each group of
the walk-urgency change (each bank's arbiter, the enqueue write stage and
each walk engine), twice the trial patch's cells by type: one copy at the
centre of the group's loads on this placement and one 22 um south
(Wishram-RTX plan, spare cells; review row R36). 37 spread clusters of
eleven cells each cover the rest of the standard-cell area. Every spare
is SLVT, every input is tied to the tie cell of its cluster, outputs are
open, gates are dont_touch and flops are not; spare flops are ``SDFH`` on
the ungated ``clk`` net, stitched into the chains with D tied low.

Utilization: 691 spares and 63 tie cells, 108.1 um2, 1.41% of the 49,007
placed instances and 1.66% of their standard-cell area (taps and fillers
left out). The floorplan check passed on this placed database with the
arbiter windows at 52.5 to 57.6% (limit 60%; make check-floorplan at
d4f4530 on this database); without the spares they
would be at 50.6 to 52.0%.

Report
------

.. code-block:: text

   Spares by master
     master                    cells        um2
     AO21x1_ASAP7_75t_SL          56       4.90
     AO221x1_ASAP7_75t_SL          8       1.17
     AO222x2_ASAP7_75t_SL          2       0.35
     AO22x1_ASAP7_75t_SL           2       0.26
     AOI21x1_ASAP7_75t_SL          6       0.70
     AOI22x1_ASAP7_75t_SL         37       5.39
     BUFx4f_ASAP7_75t_SL          37       4.32
     INVx1_ASAP7_75t_SL           40       1.75
     INVx4_ASAP7_75t_SL           74       6.47
     NAND2x2_ASAP7_75t_SL         74      10.79
     NOR2x2_ASAP7_75t_SL          74      10.79
     OA222x2_ASAP7_75t_SL         16       2.80
     OAI22x1_ASAP7_75t_SL         37       5.39
     OR2x2_ASAP7_75t_SL           12       1.05
     OR3x1_ASAP7_75t_SL            8       0.70
     SDFHx2_ASAP7_75t_SL          86      32.60
     SDFHx4_ASAP7_75t_SL          22       9.94
     TIELOx1_ASAP7_75t_SL         63       2.76
     XOR2x2_ASAP7_75t_SL          37       5.93
     total                       691     108.07
     691 cells with 63 tie cells, 108.07 um2, 1.41% of 49007 placed instances and 1.66% of their 6497.2 um2 of standard cells (taps and fillers left out)

   Field clusters by group
     Cells are matched to groups by replaying the field clustering in file order (reach 4.0 um, tie fanout 24), all 184 names matched, and the nearest group point agrees for 172.
     group     cells  clusters     masters
     bank0         5  0            ao21x1 3, oa222x2 1, sdfhx4 1
     bank0_reserve     5  1            ao21x1 3, oa222x2 1, sdfhx4 1
     bank1         5  2            ao21x1 3, oa222x2 1, sdfhx4 1
     bank1_reserve     5  3            ao21x1 3, oa222x2 1, sdfhx4 1
     bank2         5  4            ao21x1 3, oa222x2 1, sdfhx4 1
     bank2_reserve     5  5            ao21x1 3, oa222x2 1, sdfhx4 1
     bank3         5  0,4,6        ao21x1 3, oa222x2 1, sdfhx4 1
     bank3_reserve     5  1,5,7        ao21x1 3, oa222x2 1, sdfhx4 1
     bank4         5  0,8          ao21x1 3, oa222x2 1, sdfhx4 1
     bank4_reserve     5  1,9          ao21x1 3, oa222x2 1, sdfhx4 1
     bank5         5  4,10         ao21x1 3, oa222x2 1, sdfhx4 1
     bank5_reserve     5  5,11         ao21x1 3, oa222x2 1, sdfhx4 1
     bank6         5  10,12        ao21x1 3, oa222x2 1, sdfhx4 1
     bank6_reserve     5  11,13        ao21x1 3, oa222x2 1, sdfhx4 1
     bank7         5  4,6          ao21x1 3, oa222x2 1, sdfhx4 1
     bank7_reserve     5  5,7          ao21x1 3, oa222x2 1, sdfhx4 1
     enqueue      13  14,15        ao21x1 1, ao221x1 1, ao222x2 1, ao22x1 1, or3x1 1, invx1 8
     enqueue_reserve    13  16,17        ao21x1 1, ao221x1 1, ao222x2 1, ao22x1 1, or3x1 1, invx1 8
     engine0      13  18,19        ao21x1 1, ao221x1 1, aoi21x1 1, invx1 4, or2x2 2, or3x1 1, sdfhx2 2, sdfhx4 1
     engine0_reserve    13  20,21        ao21x1 1, ao221x1 1, aoi21x1 1, invx1 4, or2x2 2, or3x1 1, sdfhx2 2, sdfhx4 1
     engine1      13  6,8,19       ao21x1 1, ao221x1 1, aoi21x1 1, invx1 4, or2x2 2, or3x1 1, sdfhx2 2, sdfhx4 1
     engine1_reserve    13  7,9,21       ao21x1 1, ao221x1 1, aoi21x1 1, invx1 4, or2x2 2, or3x1 1, sdfhx2 2, sdfhx4 1
     engine2      13  22,23        ao21x1 1, ao221x1 1, aoi21x1 1, invx1 4, or2x2 2, or3x1 1, sdfhx2 2, sdfhx4 1
     engine2_reserve    13  24,25        ao21x1 1, ao221x1 1, aoi21x1 1, invx1 4, or2x2 2, or3x1 1, sdfhx2 2, sdfhx4 1
     26 field tie cells, one per field cluster

   Field-to-load distances, Manhattan from cell centre to the group's point (um)
     group             x         y     min    mean     max
     bank0       233.782    54.071    0.07    1.04    2.21
     bank0_reserve   233.782    32.071    0.12    1.03    1.41
     bank1       234.688    59.167    0.13    0.54    0.85
     bank1_reserve   234.688    37.167    0.07    0.47    0.91
     bank2       236.583    55.770    0.05    0.91    1.84
     bank2_reserve   236.583    33.770    0.15    0.91    1.82
     bank3       235.535    54.757    0.10    0.83    1.26
     bank3_reserve   235.535    32.757    0.06    1.25    1.95
     bank4       233.289    52.928    0.20    1.03    1.58
     bank4_reserve   233.289    30.928    0.05    0.78    1.52
     bank5       239.674    55.247    0.08    0.66    1.34
     bank5_reserve   239.674    33.247    0.46    0.87    1.74
     bank6       239.628    54.660    0.02    0.63    0.96
     bank6_reserve   239.628    32.660    0.13    0.77    1.28
     bank7       238.572    53.925    0.80    1.28    1.83
     bank7_reserve   238.572    31.925    0.10    1.33    1.98
     enqueue     208.320    66.438    0.20    0.77    1.21
     enqueue_reserve   208.320    44.438    0.36    0.70    1.40
     engine0     236.668    49.460    0.23    0.90    1.80
     engine0_reserve   236.668    27.460    0.07    0.87    1.23
     engine1     235.776    52.175    0.11    1.03    2.59
     engine1_reserve   235.776    30.175    0.24    1.14    2.02
     engine2     233.846    46.841    0.06    1.03    2.05
     engine2_reserve   233.846    24.841    0.22    0.75    1.38

   Spread clusters by floorplan region
     region             clusters   nor2x2  aoi22x1   bufx4f    invx4   sdfhx2  nand2x2  oai22x1   xor2x2      tie
     north band, west          4        8        4        4        8        8        8        4        4        4
     north band, east          4        8        4        4        8        8        8        4        4        4
     south band, west          5       10        5        5       10       10       10        5        5        5
     south band, east          4        8        4        4        8        8        8        4        4        4
     central column           16       32       16       16       32       32       32       16       16       16
     channel 0-1               2        4        2        2        4        4        4        2        2        2
     channel 6-7               2        4        2        2        4        4        4        2        2        2
     37 spread clusters

   Placement density by window, cell area over row area
     window               box (um)                             all no spare  spare um2
     west end             1.1 1.1 10.2 80.5                   3.4%     3.4%       0.00
     east end             316.0 1.1 325.1 80.5                2.2%     2.2%       0.41
     north band, west     10.2 61.8 113.1 80.5               49.3%    48.8%       8.51
     north band, east     213.1 61.8 316.0 80.5              46.0%    45.5%       8.31
     south band, west     10.2 1.1 113.1 19.8                28.3%    27.7%      10.64
     south band, east     213.1 1.1 316.0 19.8               35.9%    35.4%       8.31
     central column       113.1 1.1 213.1 80.5               51.3%    50.7%      36.19
     channel 0-1          26.9 19.8 42.9 61.8                 2.7%     1.8%       4.26
     channel 2-3          80.4 19.8 96.4 61.8                51.9%    51.9%       0.00
     channel 4-5          229.8 19.8 245.8 61.8              52.2%    46.8%      27.18
     channel 6-7          283.2 19.8 299.2 61.8              11.5%    10.7%       4.26
     arbiter 0            224.5 43.8 244.5 63.8              56.4%    50.7%      13.59
     arbiter 1            226.0 55.9 246.0 75.9              52.5%    51.5%       3.32
     arbiter 2            228.7 46.6 248.7 66.6              56.8%    51.7%      13.30
     arbiter 3            226.7 44.4 246.7 64.4              57.6%    52.0%      13.59
     arbiter 4            223.0 42.6 243.0 62.6              57.1%    51.0%      13.59
     arbiter 5            231.7 46.3 251.7 66.3              57.1%    51.9%      13.41
     arbiter 6            231.8 44.0 251.8 64.0              56.8%    51.1%      13.59
     arbiter 7            228.5 43.2 248.5 63.2              56.3%    50.6%      13.59
     enqueue write stage  204.9 55.9 224.9 75.9              55.6%    54.4%       3.19

   spare report: 691 spares, 24 field groups
