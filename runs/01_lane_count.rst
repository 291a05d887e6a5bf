Lane count from the first placement
===================================

The plan sets LANES between 6 and 10 after the first synthesis and placement, to bring the placed cell count
nearest 50,000.

Run 01 took the full RTL at eight lanes through the flow. Synthesis gave 51,559 cells and placement timing closed
with +18 ps. The placed DEF held 56,732 cells and the routed one 60,169, 20% over the plan. About 1,800 of them were
tie cells on the test-enable pins of inferred clock gates, which the flow then connected to ``scan_en``.

Without the tie cells, eight lanes placed about 54,900 cells and six lanes 49,903 (run 02), so a lane costs about
2,500 placed cells in the flat netlist, less than the 3,811 it synthesizes to alone:

============  ===================  =========================================
LANES         Placed cells         Source
============  ===================  =========================================
8             56,732 (run 01)      placed DEF, before the tie cells were removed
7             about 52,400         interpolated between runs 01 and 02
6             49,903 (run 02)      placed DEF
============  ===================  =========================================

We set LANES to 6. At N = 1,024 a candidate then takes ceil(1,024 / 6) x 16 = 2,736 cycles, which is 16.03 cycles a
correspondence in each lane against the limit of 16.1. The solver's worst case of 6,619 cycles is under three
candidates' scoring time, so the lanes stay busy while the solver works on the next sample.

Run 02 at six lanes reached routing with setup slack of +54 ps at placement, +65 ps after the tree and +73 ps
after routing at SS, hold +6 ps, and no router violations.

Not checked in these runs: the full sign-off, DRC of the GDS, IR drop and power.
