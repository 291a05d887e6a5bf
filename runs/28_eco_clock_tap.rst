Run 28: revision 1's clock leaves on a tap
==========================================

Release 1.4's revision 1 levels missed the review's target for the ECO levels (finding E5: worst setup and hold by
mode and corner no worse than the grade's beyond 0.5 ps), and their gated registers were clocked late. Run 28 traced
the misses path by path on release 1.4's sign-off reports (run 27), moved the ECO's clock leaves off the
configuration registers' branch, and signed off both revision 1 levels again with ``--record`` in a working build
at four threads a session. The grades' layouts are release 1.4's and did not change. Release run 29 rebuilt and
signed off all four levels from a clean checkout of commit c2903f4, with the same final DEFs.

The paths
---------

Each path below was timed with sign-off's libraries, extraction and resolved SDC of the mode and corner, on the
grade's and on the ECO level's layout, and the two reports were read pin by pin.

- 800 MHz, shift, FF, worst hold of the level: ``u_ring_node.cfg_req`` (``ring_clk``) to the first stage of the
  configuration request synchronizer ``u_config.u_req_sync.meta`` (``clk``), +6.4 ps on the grade and +1.0 ps on
  the ECO level. The data arrival moved 0.4 ps; the capture clock came 5.7 ps later (161.1 against 155.4 ps). The
  ECO's three clock leaves hung on ``clknet_leaf_21_clk``, the net that feeds the anchor register's leaf buffer,
  which grew from 9 loads and 20.5 fF to 12 loads and 26.3 fF. Its buffer's output slew rose from 17.3 to 20.4 ps,
  so the next buffer was 3.3 ps slower as well.
- 900 MHz, func, SS, worst setup: ``u_scorer.u_lane[5].u_mac_1.operand_a_q[1]`` to ``product_q[35]``, +52.4 ps on
  the grade and +50.3 ps on the ECO level. The router rerouted the launching leaf net
  ``clknet_leaf_0__012743_`` when it wired the ECO (10.9 to 11.3 fF), and the path's nets gained 0.1 to 0.2 fF of
  coupling each: 1.3 ps on the launch clock, 1.3 ps on the data and 0.5 ps back on the capture clock.
- 800 MHz, func, TT, worst setup: ``dsp_valid`` to ``u_queue.count[0]``, 1.0 ps less on the ECO level. Sign-off
  times an input from the register nearest the mean clock arrival, and the late ECO registers moved that mean, so
  the budget's reference moved from ``u_solver.collect[4]`` at 200.2 ps to
  ``u_scorer.u_lane[3].u_mac_1.product_q[29]`` at 201.2 ps.
- 800 MHz, shift, SS, worst setup: ``u_ring_node.response_data[11]`` to the scan lockup latch, 4,626.9 against
  4,624.2 ps. Its one net gained coupling beside the ECO's wires.

The new registers were clocked 272.5 to 323.3 ps at SS against a mean of 262.6 ps for the grade's registers
(800 MHz): a leaf and a gate below the branch, where the grade's registers have a leaf.

The change
----------

The gates' leaves now hang on one tap buffer on the tree two buffers above the anchor's leaf buffer, beside the tree
buffer there and of its cell (``flow/functional_eco.tcl``, CLOCK LEAVES; finding E11). From the net that feeds the
tap, the gated registers sit behind the tap, a leaf and a gate, as many stages as the branch's own registers, and
the tree's net gains one input where the branch gained three. The first trial hung every new clock pin on the tap's
leaves, and the eight ungated registers (``slot_used``) were then clocked 45 ps before the mean, since they have no
gate below their leaf. They now hang on a leaf of their own among them, fed from the tap by one more buffer.

Sign-off's slack and clock checks on each trial, run alone in the working build (``--only slack,clocks``):

=======================================  ==========  ===========  ========  ==============
800 MHz                                  grade       release 1.4  tap       tap, ungated
                                                                            leaf (run 28)
=======================================  ==========  ===========  ========  ==============
Clock skew                               31.8 ps     70.9 ps      58.2 ps   39.5 ps
Port skew (shift, every scan register)   18.8 ps     51.3 ps      45.4 ps   26.7 ps
Mean clk arrival, SS                     245.7 ps    246.9 ps     245.9 ps  245.9 ps
Worst clock slew                         25.9 ps     37.6 ps      39.7 ps   34.7 ps
Worst hold, FF                           +2.5 ps     +1.0 ps      +2.5 ps   +2.5 ps
Synchronizer path hold, shift FF         +6.4 ps     +1.0 ps      +2.7 ps   +3.1 ps
Hold buffers of the ECO's repair round   none        25           8         7
=======================================  ==========  ===========  ========  ==============

=======================================  ==========  ===========  ========  ==============
900 MHz                                  grade       release 1.4  tap       tap, ungated
                                                                            leaf (run 28)
=======================================  ==========  ===========  ========  ==============
Clock skew                               22.9 ps     72.5 ps      42.4 ps   26.7 ps
Port skew (shift, every scan register)   12.0 ps     59.1 ps      31.6 ps   15.9 ps
Mean clk arrival, SS                     247.5 ps    249.0 ps     247.8 ps  247.8 ps
Worst clock slew                         27.2 ps     51.5 ps      52.1 ps   31.7 ps
Worst hold, FF                           +1.8 ps     +1.8 ps      +1.8 ps   +1.8 ps
Hold buffers of the ECO's repair round   none        24           8         6
=======================================  ==========  ===========  ========  ==============

At 800 MHz the new registers are now clocked 234.1 to 262.8 ps at SS (mean 254.3 ps) against the grade's mean of
262.6 ps. The synchronizer's capture clock is 159.4 ps at FF, still 4.0 ps after the grade's: the tap's input and
stub add 2.2 fF to ``clknet_leaf_3_clk``, and the branch's nets below it gain 0.6 to 1.5 fF from the ECO's wires
in the configuration registers' region.

The review's target
-------------------

Worst slack in ps by mode and corner, from each level's sign-off report: the grades' of run 27 and the revision 1
levels' of run 28, with the change, and beside it the change on release 1.4's revision 1 levels (run 27). The
target is a change no worse than -0.5 ps.

=================  =======  =======  ======  =======  =======  =======  ======  =======
Slack (ps)         800 MHz  rev. 1   change  release  900 MHz  rev. 1   change  release
                                             1.4                                 1.4
=================  =======  =======  ======  =======  =======  =======  ======  =======
Setup, func SS     64.9     64.9     -0.0    -0.0     52.4     50.9     -1.4    -2.0
Setup, func TT     324.0    324.6    +0.6    -1.0     202.4    202.7    +0.3    -1.1
Setup, func FF     374.0    373.7    -0.3    -0.4     244.0    243.5    -0.5    -0.9
Setup, shift SS    4626.9   4624.9   -2.0    -2.8     4629.1   4628.2   -0.9    -3.0
Setup, shift TT    4645.9   4644.5   -1.3    -1.8     4647.1   4646.6   -0.6    -2.0
Setup, shift FF    4657.4   4656.5   -0.9    -1.2     4658.3   4657.8   -0.4    -1.4
Hold, func SS      15.0     15.0     +0.0    +0.0     12.0     13.3     +1.3    +0.7
Hold, func TT      6.9      6.9      +0.0    +0.0     5.8      6.9      +1.1    +0.5
Hold, func FF      2.5      2.5      -0.0    +0.0     1.8      1.8      +0.0    -0.0
Hold, shift SS     15.0     15.0     +0.0    +0.0     12.0     13.3     +1.3    +0.7
Hold, shift TT     6.9      6.9      +0.0    +0.0     5.8      6.9      +1.1    +0.5
Hold, shift FF     2.5      2.5      -0.0    -1.5     1.8      1.8      +0.0    -0.0
=================  =======  =======  ======  =======  =======  =======  ======  =======

Hold now meets the target at every mode and corner, and so does setup in func at 800 MHz. Six setup figures still
miss it, against eleven on release 1.4: in shift at 800 MHz (SS -2.0, TT -1.3, FF -0.9 ps, on slacks of 4.6 ns)
and at 900 MHz in func SS (-1.4 ps) and shift SS and TT (-0.9 and -0.6 ps). The two worst were read pin by pin
again on run 28's layouts: at 800 MHz in shift SS the path from ``u_ring_node.response_data[11]`` to the scan lockup
latch, whose one net gains 0.24 fF beside the ECO's wires (2.54 to 2.78 fF); at 900 MHz in func SS the lane 5 MAC
path above, on the same rerouted leaf net. The ECO may not resize or move a cell of the grade, so its repair round
cannot win those picoseconds back on the grade's paths. Keeping the router off the grade's clock nets while it wires
the ECO was not tried.

Sign-off
--------

Both levels were signed off with ``signoff run signoff/<level>.toml --record`` in a working build of these layouts,
one at a time, each followed by its own checks, view checks, drop-in check and broken inputs, with the other
level's checks beside the second sign-off. Both gave SIGNOFF PASS (30 checks passed, antenna, levels, faults and
record not applicable), and every own check passed and every broken input failed its check.

=============================  =====================  =====================
Figure (sign-off, run 28)      ``ransac_eco1``        ``ransac_900_eco1``
=============================  =====================  =====================
Final DEF                      7405f135               acc1c2fa
Setup, func SS / hold, FF      +64.9 / +2.5 ps        +50.9 / +1.8 ps
Clock skew / port skew         39.5 / 26.7 ps         26.7 / 15.9 ps
Cells added, nets rerouted     1,013, 1,349           1,014, 1,222
Standard-cell area             8,581.7 um2            8,654.2 um2
Power, workload at TT          28.27 mW               29.92 mW
Idle (of full load)            5.4% (0.592 mW)        5.7% (0.706 mW)
Insertion against the record   within 3.5 ps          within 4.9 ps
=============================  =====================  =====================

The rows of both levels in ``runs/signoff.csv`` are run 28's. The committed views of both levels are run 28's, and
the drop-in tables of revision 1 in ``doc/integration.rst`` come from them. The 900 MHz revision 1 level's latest
``clk`` insertion in shift at FF is 4.9 ps under the record, inside the 5 ps window by 0.1 ps as the grade's own.
