Placement by unit
=================

The plan put the lanes beside their bank columns and ``score_ctrl``, the outlier tree and the terminator at the
center, equidistant from both lane groups, but global placement ran at a density of 0.62 with no guidance, and the
layout picture showed every wire. ``make unit-map`` now labels every standard cell with its RTL unit
(``scripts/unit_cells.py``), draws the placed and final layouts in those colours with the macros labelled, routes
the placed layout globally for a congestion map (``scripts/unit_map.tcl``), and tabulates each unit's cells,
centroid and the box that holds 90% of them. Registers keep their RTL names, and the other cells take the unit of
the cells they connect to. Of a fifth of the named cells hidden from that vote, 88% got their own unit back, so
labels near the borders of units are the least certain.

What the netlist says
---------------------

Every lane reads both bank columns. Lane j takes correspondences j, j + 6, j + 12 and so on, and correspondence k
lies in bank k mod 8, so lanes 0, 2 and 4 read banks 0, 2, 4 and 6 and the others banks 1, 3, 5 and 7. All that
data passes the column read muxes, the center register and the distribution bus register of ``score_ctrl``; the
lanes have no wire to a column. The solver reads the queue RAM and the store on the north edge and needs about
5,300 um2 at the placement density, where the channel between those macros has 1,680 um2.

Run 09 against this run
-----------------------

Run 09's placed layout had all six lanes in the south half, ``score_ctrl`` 29.5 um from the west lanes and 71.4 um
from the east lanes, and 978 lane cells in the 10 um in front of the east bank pins, which the plan had reserved
for the SRAM inputs' hold buffers (``pin_side_channel``) but no stage kept free. The layout below is the one that
run 14 signed off: the RTL with the queue RAM's own clock gate, the flow of run 12, and a soft blockage 10 um deep
before every macro's pin side, which global placement keeps free and repair may still use.

.. image:: 13_placed_units.png
   :width: 900

.. image:: 13_final_units.png
   :width: 900

The solver (green) spreads from the channel between the queue RAM and the store over much of the north half. The
west lanes stand in the south, the east lanes beside the east column, and ``score_ctrl``, the tree and the
terminator between them. The configuration block and the ring node sit at the south, next to the ring pins.

=============================  ============  ============  =================  ==========================
Unit (final layout)            Cells         Area um2      Centroid x, y um   90% box x; y um
=============================  ============  ============  =================  ==========================
West lanes (0 to 2, repeater)  9,879         1,660.4       123.5, 23.4        89.3 to 160.9; 4.2 to 45.8
East lanes (3 to 5, repeater)  9,740         1,645.3       163.0, 67.2        144.0 to 180.9; 23.1 to 105.8
``score_ctrl`` and tree        3,180         614.8         105.8, 51.6        60.0 to 140.8; 27.0 to 81.9
Terminator                     830           146.3         100.6, 45.8        61.6 to 136.5; 17.3 to 80.6
Solver                         18,221        3,294.1       77.1, 82.0         33.8 to 137.5; 45.5 to 117.6
Loader                         339           77.7          31.5, 57.7         6.7 to 73.6; 30.9 to 94.5
Sample queue                   494           115.0         88.4, 113.5        64.1 to 101.3; 74.2 to 128.6
Store inputs                   73            3.2           124.3, 113.8       118.4 to 142.1; 96.8 to 126.0
Result stream                  386           74.3          130.9, 59.3        70.5 to 194.0; 27.9 to 90.9
Ring node                      434           84.5          68.4, 6.1          60.2 to 76.5; 2.3 to 12.0
Configuration                  2,048         438.0         52.5, 20.5         40.0 to 70.3; 6.6 to 36.6
Bank muxes and center reg.     1,243         225.3         68.7, 61.9         16.2 to 189.2; 36.9 to 94.6
Hold buffers                   2,078         145.0         79.1, 65.2         8.1 to 154.9; 4.5 to 128.9
=============================  ============  ============  =================  ==========================

``score_ctrl`` lies 33.5 um from the west lanes and 59.4 um from the east lanes, and each lane 30 to 67 um from
it. In front of the bank pins, lane cells fell from 978 to 336 at placement, and the routed layout has 188 hold
buffers there.

.. image:: 13_congestion.png
   :width: 900

The placed layout routes globally with no overflow on any layer: M2 30.2%, M3 31.2%, M4 16.4%, M5 7.4%, M6 5.2% and
M7 0.8% of their capacity. Over the 67,574 GCells of 0.57 um outside the macros the demand has a median of 54%, a
99th percentile of 83%, and one GCell at 100%.

Guidance tried and left out
---------------------------

Regions were judged at placement, before routing, on the same netlist:

=====================================================  =================  ===================
Trial                                                  Placed HPWL        Setup at placement
=====================================================  =================  ===================
No regions, soft pin-side keep-outs (kept)             306,583 um         +48.0 ps
Lane groups beside the columns, and a center region    453,032 um         not taken
Center region for ``score_ctrl``, tree, terminator      367,794 um         not taken
Lane groups in two halves of a 56 um south band,       518,024 um         -149.2 ps
and the center region
=====================================================  =================  ===================

The second and third trials ran global placement only, in a scratch session of the open placer, so their wire
lengths compare roughly. The last ran the flow's placement stage: with the named registers held to their regions,
the combinational cells between them were pulled apart, and the placer warned that the density could not be met
in the regions. Holding the units to the plan's places costs a third to two thirds more wire and misses setup, so
the plan now follows the data flow instead (``doc/plan.rst``, Floorplan), and only the keep-outs remain.

Not checked
-----------

- The soft keep-outs reduce but do not empty the strips: global placement left 912 cells in them, a third of them
  lane cells.
- The east column's write registers sit with the loader on the west side, so their wires to banks 4 to 7 cross the
  die. Setup on those paths has margin, and no region was tried for them.
- ``score_ctrl`` is not equidistant from the two lane groups. Its worst paths to the lanes are not among the worst
  five of the block (run 14).
