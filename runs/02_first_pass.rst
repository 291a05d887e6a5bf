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

Synthesis and placement areas include the 3,952.6 um2 of the ten SRAMs. The synthesis slack is the tool's
estimate of the layout, and the hold figure at placement is with ideal clocks, before the tree.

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
