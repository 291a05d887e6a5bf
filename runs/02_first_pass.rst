First pass at six lanes
=======================

Run 02 took the full RTL at six lanes (RTL of 417aee1) through every stage of the flow, from synthesis to the
routed layout and the final views, in about two minutes at four threads.

=================  =========  ===========  ============  =========  =========
Stage              Cells      Area um2     Utilization   WNS at SS  Hold
=================  =========  ===========  ============  =========  =========
Synthesis          45,218     11,183       none          +7 ps      none
Placement          49,903     12,597       48.4%         +54.1 ps   -13.5 ps
Clock tree         none       12,847       49%           +65.5 ps   +5.0 ps
Routing            53,903     12,928       49.7%         +72.8 ps   +6.3 ps
=================  =========  ===========  ============  =========  =========

The cells are counted as in run 01:

- Synthesis, 45,218, is every cell of ``synth/synth_results.txt`` with the ten SRAMs included. The same netlist is
  45,208 standard cells for sign-off (``synth_cells``), and 45,158 once buffers and tie cells are left out
  (``logic_cells``, the figure of its size check), both in runs 03 and 09.
- Placement, 49,903, is the standard cells of ``layout/3_place.def`` after global placement and repair, with the
  2,835 tap cells and the SRAMs left out. It includes 1,648 tie cells on the test enables of inferred clock gates.
- Routing, 53,903, is the standard cells of ``final/ransac.def`` with fill, decap and tap cells left out, as
  sign-off's placement check counted them in run 03. Clock buffers and hold buffers make up most of the 4,000
  cells between the two.

Every area includes the 3,952.6 um2 of the ten SRAMs, and the layout areas, which are the flow's design area, also
include about 83 um2 of tap cells. For the routed layout sign-off gives 8,893 um2 of standard cells without the
taps (run 03). The synthesis slack is the tool's estimate of the layout, and the hold figure at placement is with
ideal clocks, before the tree.

The worst paths at placement all end in the lanes' multiply-accumulate units, with the solver next:

=========================================================================  ========
Endpoint                                                                   Slack
=========================================================================  ========
``u_scorer.u_lane[0].u_mac_1.accumulator[37]`` from ``product_mode[1]``    +54 ps
``u_scorer.u_lane[1].u_mac_1.product_q[34]``                               +60 ps
``u_scorer.u_lane[2].u_mac_1.product_q[34]``                               +67 ps
``u_solver.u_fma.stage3_leading_zeros[0]``                                 +75 ps
``u_solver.issue_a[18]``                                                   +80 ps
=========================================================================  ========

The 18x18 product of a lane operand is the deepest logic in the design, with one operand bit driving 37 loads
before buffering. It met the period by +4 ps in the lane's own synthesis and with +54 ps after placement, so the
RTL was left as it is. If it ever misses, the product splits into two registered partial products.

The outline came to 204.01 x 127.44 um from 8,260.5 um2 of cells after the scan swap and 3,952.6 um2 of macros at
47%, and the eight chains held 1,476 or 1,477 flops each with one lockup latch.
