Root buffers at the clock pins
==============================

Run 16 moves each clock tree's root buffer to its clock pin right after the tree is built (``flow/cts.tcl``,
CLOCK ENTRY). ``clkbuf_0_clk`` now stands at (137.05, 2.16) um beside the ``clk`` pin, and ``clkbuf_0_ring_clk``
at (70.43, 2.16) um. The 88 um of wire that the chip's driver had seen now lie behind the root buffer, inside the
models' arcs. The rest of the flow is run 15's. The flow ran at four threads from the placed database of run 15,
and the whole sign-off with ``--record`` at eight cores.

The hand-off SDC then missed sign-off's worst ``func`` setup slack at FF by 1.03 ps, over the 1 ps that the check
allows. Sign-off picks each clock's reference pin at each corner in a session of its own (``u_scorer.u_ctrl.retire``
at FF, ``u_result.pose_data[9]`` at SS), while the hand-off SDC named the pin that a session with both corners
picked. All three pins lie within 0.02 ps of the mean by the midpoint of their early and late arrival, but their
late arrivals at FF differ by 1.03 ps, and the worst path at FF is the ``rst_n`` input against its budget.
``scripts/clock_sinks.tcl`` now reads every register clock pin's arrivals at each corner alone, and
``scripts/handoff_sdc.tcl`` names the pin whose early and late arrivals lie nearest those of sign-off's pin at both
corners.

Sign-off
--------

The first whole run failed ``drc`` and ``lvs`` on a stale GDS: the views had been rebuilt by hand from the new DEF
without ``make final``, which also merges the GDS. After ``make final`` the two checks passed on their own
(``--only lvs,drc``), with no marker beyond a stock block's. Every other check passed in the whole run.

::

    PASS  slack        36 of 36 items passed, 142 s
    PASS  clocks       16 of 16 items passed, 403 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1054 s
    SIGNOFF FAIL ransac (not signed off): 26 passed; failed: drc, lvs; ...
    PASS  lvs          3 of 3 items passed          (--only lvs,drc, after make final)
    PASS  drc          3 of 3 items passed

Every own check passed. Of the view checks, the file check and the hand-off SDC check passed, and the model check
failed on 98 figures:

::

    check views: pass (four models and the LEF load, agree with the netlist and time every port of their mode)
    check models: FAIL (98 of 5092 port figures outside 2 ps or 1%, first func_ss dsp_valid setup clk rise:
    layout 13.2 ps, model 9.1 ps)
    handoff-sdc func ff setup: 377.252 ps, sign-off 376.826 ps
    check handoff-sdc: pass (8 worst slacks within 1 ps of sign-off's, no file sourced)

All 98 are on ports that fan out to several registers. On ``ring_in_data`` and ``ring_in_valid`` the models are
pessimistic, by up to 5.9 ps for setup and 8.1 ps for hold at SS. On ``dsp_valid`` rising at SS (``func`` and
``shift``) the models ask 4.1 ps less setup than the layout, at a port with 251 ps of setup slack. The port nets
themselves are short (0.25 to 0.58 fF, under 180 ohm). The models come from the layout tool's model writer, which
has no option for its tables, and we did not find the cause further.

===================================  ===============  ===============
Figure                               Run 15           Run 16
===================================  ===============  ===============
Setup slack, ``func`` at SS          +70.9 ps         +75.4 ps
Hold slack, worst corner             +5.6 ps          +2.9 ps
Setup slack, ``shift`` at SS         +4,529 ps        +4,539 ps
Port skew, ``clk`` at SS             10.8 ps          11.8 ps
Tree latency at placement estimate   not recorded     270 to 286 ps, 15.8 ps skew
Hold buffers                         2,101            2,121
Routed standard cells (own check)    51,059           51,030
Cell area                            8,758 um2        8,758 um2
Wire length                          369,727 um       369,862 um
Power at TT, workload                30.61 mW         30.64 mW
Idle over full load (own check)      6.6%             6.5% (0.873 of 13.336 mW)
SLVT share (own check)               1.8%             1.5%
IR drop, worst rail                  0.77%            0.77%
Port figures outside 2 ps or 1%      2,476 of 5,092   98 of 5,092
Hand-off SDC against sign-off        not checked      within 0.43 ps
===================================  ===============  ===============

Hold is repaired to zero margin inside the block, so the worst hold moved with the tree to a bank's write data pin.

Final worst paths
-----------------

From sign-off's timing of the final layout (``build/signoff/ransac/timing``), summarized by
``scripts/path_summary.py``. Latencies are the clock arrival at the launching and the capturing register.

==========================  =========  ==========================================================  ======  ===============
Check                       Slack ps   Path                                                        Stages  Launch, capture
==========================  =========  ==========================================================  ======  ===============
Setup, ``func`` SS          +75.4      lane 2 MAC 1: ``product_mode[1]`` to ``accumulator[37]``    31      263.6, 221.5
Setup, ``func`` SS          +79.6      lane 0 MAC 1: ``product_mode[0]`` to ``accumulator[37]``    30      261.4, 225.7
Setup, ``func`` SS          +82.2      lane 2 MAC 0: ``operand_b_q[1]`` to ``product_q[34]``       27      263.0, 225.7
Setup, ``func`` SS          +82.7      lane 0 MAC 1: ``operand_a_q[2]`` to ``product_q[34]``       29      265.2, 222.1
Setup, ``func`` SS          +84.9      lane 4 MAC 1: ``product_mode[1]`` to ``accumulator[37]``    33      267.5, 224.4
Hold, ``func`` FF           +2.9       ``u_banks.column_wdata[0][51]`` to bank 1 ``wd_in[51]``     2       131.8, 153.0
Setup, ``shift`` SS         +4,538.8   lockup latch to ``u_config.access_address[3]`` SI           8       half cycle
Setup, ``ring_clk`` SS      +4,611.7   ``u_compute_reset_sync.q`` to the lockup latch              1       93.9, 86.1
Port, ``ring_clk`` SS       +5,280.8   ``ring_in_valid`` to ``ring_out_data[11]``, fanout 22       9       port, 77.1
Crossing, 1.25 ns bound     +724.2     ``u_ring_node.cfg_wdata[29]`` to ``u_config.access_data``   8       no clock
Reset input, 1.25 ns bound  +225.7     ``rst_n`` to the reset synchronizer's first stage           4       264.3
==========================  =========  ==========================================================  ======  ===============

- The five worst setup paths are all in the scoring lanes' multiply-accumulate units, 27 to 33 stages of the
  multiplier's carry-save tree and the accumulator's adder. Logic depth limits them, and the clock works against
  them too: the clock reaches their launching registers about 40 ps later than the registers they capture at. At a
  faster clock this is where the margin goes first, at roughly 1.18 ns (850 MHz) with this layout. Moving the accumulators' leaves later by
  useful skew, or a pipeline register in the product tree, would be the first fixes.
- The worst hold is an SRAM's write data pin at FF. The macros' views ask for hold time at every input pin, which
  the hold buffers before each column provide, and repair stops at the check itself inside the block.
- The ``shift`` setup and the ``ring_clk`` path into the lockup latch are half-cycle paths of the latch that joins
  chain 0's ``ring_clk`` and ``clk`` parts, with about 5 ns of room at 100 MHz.
- The ring port path is limited by the 4 ns budget outside the block. The worst clock crossing uses 526 ps of its
  1.25 ns bound, and the compute reset input 1,024 ps of its bound with the 625 ps budget outside.

Hold buffers
------------

``make hold-census`` on the final layout, with each endpoint timed with and without its buffers on the placement
estimate:

===========================  ===========  ==============  ===============  =====  ========
Endpoint served              Fails at FF  Padded to 5 ps  Passes without   Total  Area um2
===========================  ===========  ==============  ===============  =====  ========
Scan hop, other leaf net     108          183             401              692    42.3
Register to register         295          34              320              649    48.5
SRAM input pin               326          33              47               406    27.8
Port input                   256          5               101              362    29.4
Several kinds                5            4               3                12     0.7
All                          990          259             872              2,121  148.6
===========================  ===========  ==============  ===============  =====  ========

Against run 09's 3,676 buffers and 236.2 um2 this is 1,555 fewer and 87.6 um2 less. Run 09's standard cells drew
0.820 mW idle and 13.450 mW at full load, run 16's 0.873 and 13.336 mW. The idle figure includes the queue RAM's own
clock gate of run 14. As in run 12, the 872 buffers on endpoints that pass without them are judged on the
placement estimate, while the repair saw the global-routing estimate.

``scan_en``
-----------

``make scan-enable-report``: the net reaches 11,812 scan flop SE pins and 1,618 clock gate test enables through
955 buffers and inverters in eleven levels. The latest arrival is 4,601.5 ps after the ``clk`` edge at an SE pin
(``u_queue.entry_data[0][45]``) and 4,601.2 ps at a test enable (``clockgate$_837``), 4 ns of it the tester's budget.

Views
-----

The LEF, the four models, the two hand-off SDCs and the scan DEF of this layout are committed in ``views/``, each
under a ``[[rebuilt]]`` entry, which passed against this build (``--only rebuilt``). The final DEF has SHA-256
ee82e94bd208ac015fba1fea33048d48da6e5b94aa1e1dbd1db6e76af21ed8b3.
