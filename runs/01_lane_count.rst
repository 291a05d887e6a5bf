Lane count from the first placement
===================================

The specification sets LANES between 6 and 10 after the first synthesis and placement, to bring the placed cell
count nearest 50,000.

Run 01 took the full RTL at eight lanes through the flow to the routed layout. Every count below is taken from that
build's own files, and the later records count the same way:

==========  =========  ==============================================================================
Count       Run 01     What is counted
==========  =========  ==============================================================================
Synthesis   51,559     every cell of the synthesized netlist, the ten SRAMs included
                       (``synth/synth_results.txt``), so 51,549 standard cells
Placed      56,732     standard cells of ``layout/3_place.def``, after global placement and repair and
                       before the tree, with the 3,159 tap cells and the SRAMs left out
Routed      60,169     standard cells of ``final/ransac.def``, with fill, decap and tap cells left out
==========  =========  ==============================================================================

Both layout counts include 1,804 tie cells, which hold the test enables of the clock gates that synthesis infers.
The flow kept them until run 08, where the scan swap moves those test enables to ``scan_en`` and removes the ties
(commit 5bc35e3, diagnosed in ``03_first_signoff.rst``).

The routed count is 20% over the specification's 50,000. Setup slack at SS was +21.5 ps after placement and
+91.8 ps after routing, with hold at +6.7 ps after routing (``place.log`` and ``route.log`` of the run). The first
version of this record gave +18 ps at placement, a figure that no kept log of run 01 shows.

The lane cost comes from runs 01 and 02, counted the same way:

==========  ============  ============  ==================  =====================================
LANES       Placed        Tie cells     Placed, ties aside  Source
==========  ============  ============  ==================  =====================================
8           56,732        1,804         54,928              run 01
7           about 53,300  about 1,730   about 51,600        midpoint of runs 01 and 02, not run
6           49,903        1,648         48,255              run 02
6, frozen   48,416        47            48,369              run 09, clock gate ties removed
==========  ============  ============  ==================  =====================================

A lane therefore costs about 3,400 placed cells with the ties and 3,340 without them. In the whole netlist's
synthesis a lane is worth about 3,170 cells (51,559 at eight lanes, 45,218 at six), and a lane synthesized alone
has 3,811.

We set LANES to 6, whose 49,903 placed cells lie nearest 50,000. At N = 1,024 a candidate then takes
ceil(1,024 / 6) x 16 = 2,736 cycles, which is 16.03 cycles a correspondence in each lane against the limit of
16.1. The solver's worst case of 6,619 cycles is under three candidates' scoring time, so the lanes stay busy while
the solver works on the next sample.

Run 02 at six lanes reached routing with setup slack of +54 ps at placement, +65 ps after the tree and +73 ps
after routing at SS, hold +6 ps, and no router violations.

Not checked in these runs: the full sign-off, DRC of the GDS, IR drop and power.
