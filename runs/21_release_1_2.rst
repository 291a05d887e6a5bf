Release 1.2
===========

Release 1.2 adds a 900 MHz speed grade of the same RTL, outline and abstract to release 1.1's 800 MHz macro. It is
commit ead773b. Run 21 cloned commit 20c6f0b beside the project's lock folder into an empty build folder and ran
``make -j4 signoff SIGNOFF_FLAGS=--release`` with an empty ``HOME`` at four threads a session. The two commits
differ only in the order in which ``make signoff`` runs the two grades' sign-offs (below). The 800 MHz grade's
rows of ``runs/signoff.csv`` are release 1.1's, since its figures did not move. The 900 MHz grade's rows were written
first by ``signoff run signoff/ransac_900.toml --record`` on the working build of the same layout (final DEF
ccec4d9d), and committed in the release commit, since sign-off refuses ``--record`` beside ``--release``.

The run rebuilt synthesis, both layouts, both GDS files and every hand-off view. Both final DEFs are byte for byte
the working builds': 90a8be5c for 800 MHz, which differs from release 1.1's de6fa9e7 only in that its pins are
FIXED, and ccec4d9d for 900 MHz. Every 800 MHz view is byte for byte release 1.1's.

The release commit's recipe signed off the two grades side by side. Both sign-offs reached their routing checks
together, and the kernel's OOM killer ended one of the 900 MHz grade's DRC tiles (an ``openroad`` of 6.5 GB), so
that check ended as ERROR. The 800 MHz sign-off passed. The 900 MHz sign-off was stopped, and ``signoff run
signoff/ransac_900.toml --release --out build/signoff_900_release`` ran alone on the same clean build, with the same
empty ``HOME``, and passed. Its own checks and broken inputs ran in the release's recipe, and the hand-off SDC check
and the view faults, which read that grade's sign-off report, ran again against the report of the run alone. Commit
ead773b makes ``make signoff`` sign off one grade after the other.

Sign-off, 900 MHz grade
-----------------------

::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  bench        16 of 16 items passed, 224 s
    PASS  slack        36 of 36 items passed, 491 s
    PASS  drc          3 of 3 items passed, 1242 s
    PASS  power        4 of 4 items passed, 1246 s
    PASS  mutants      2 of 2 items passed, 1313 s
    PASS  rtl          7 of 7 items passed, 1860 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ransac_900: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off, 800 MHz grade
-----------------------

::

    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        16 of 16 items passed, 521 s
    PASS  slack        36 of 36 items passed, 760 s
    PASS  drc          3 of 3 items passed, 1607 s
    PASS  mutants      2 of 2 items passed, 1745 s
    PASS  power        4 of 4 items passed, 1976 s
    PASS  rtl          7 of 7 items passed, 2469 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ransac: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks, view checks and drop-in, 900 MHz grade
---------------------------------------------------

::

    check reset-x: pass (rtl)
    check reset-x: pass (netlist)
    check vt: pass (2,442 of 49,666 standard cells in ransac.def SLVT, 4.9% against a limit of 32%)
    check cells: pass (49,666 cells at 6 lanes, within 1,750 of the plan)
    check abort: pass (worst 6 cycles, limit 6)
    check sram-access: pass (68,073 bank reads as requested, 0.3738 a scoring cycle, no SRAM clocked or enabled without an access)
    check handoff-sdc: FAIL (no sign-off report at build/signoff/ransac_900/report.json)
    check views: pass (four models and the LEF load, agree with the netlist and time every port of their mode)
    check scan: pass (build/ransac_900/final/ransac.v against ransac.scan_chains.def)
    check dropin: pass (build/ransac_900/final/ransac.lef: size, 321 signal pins and 2 supply pins as the map; 24 insertion figures within 3.5 ps of the record, allowed 5)
    check models: pass (5092 port figures within 2 ps or 1%, insertion delays within 2 ps, func_ss, func_ff, shift_ss, shift_ff)
    check idle: pass (idle 4.8% of full load, limit 15%)
    fault idle, vt, cells, reset-x, scan (3), abort, sram-access: each check failed on its broken input

The release recipe's hand-off SDC check found no sign-off report, since that grade's sign-off had been stopped, and
its view faults stopped there. Run again against the report of the sign-off run alone (``SIGNOFF_REPORT=
build/signoff_900_release/report.json``, the same clean build):

::

    check handoff-sdc: pass (8 worst slacks within 1 ps of sign-off's, no file sourced)
    view faults: every view check failed on its broken input
    drop-in faults: the check failed on a moved pin and on a shifted insertion
    invariant faults: every assertion failed on its broken RTL
    fault ready-bound: dsp_ready low for more than 7 cycles in a row with 1 samples taken since dsp_stop fell

The release run took 5,168 s to its end, and the 900 MHz sign-off alone 1,893 s after it.

The 800 MHz grade's own checks, view checks and broken inputs all passed in the release recipe, with release 1.1's
lines (``runs/20_release_1_1.rst``), and its drop-in check finds its 24 insertion figures within 0.0 ps of the
record.

The 900 MHz grade against release 1.1
-------------------------------------

Release 1.1's figures are run 20's (final DEF de6fa9e7). The 900 MHz grade's are run 21's (final DEF
ccec4d9d). Power is the own power check's, standard cells at TT on each grade's workload at its own clock.
Timing is sign-off's.

=======================================  =====================  ==================  ================
Figure                                   Release 1.1 (800 MHz)  900 MHz grade       900 MHz limit
=======================================  =====================  ==================  ================
Period of ``clk``                        1.25 ns                1.111 ns
Setup, ``func`` at SS                    +62.7 ps               +51.8 ps            0
Hold, worst corner (FF)                  +2.2 ps                +2.0 ps             0
Full-load standard-cell power            11.062 mW              12.314 mW           13.07 mW
Energy a cycle at full load              13.83 pJ               13.68 pJ
Idle standard-cell power                 0.566 mW (5.1%)        0.594 mW (4.8%)     15% of full load
Clock tree and clock gates               2.577 mW               2.724 mW
Register clock pins                      2.394 mW               2.695 mW
Register data                            1.650 mW               1.839 mW
Combinational logic                      3.898 mW               4.423 mW
Hold buffers                             0.008 mW               0.011 mW
Repeaters and port buffers               0.457 mW               0.526 mW
Leakage                                  0.077 mW               0.095 mW
Total power at TT (sign-off)             28.36 mW               29.74 mW            30.8 mW
Standard cells, routed                   49,929                 49,666              100,000
Standard cells, placed                   47,559                 47,676              about 50,000
Synthesis cells (sign-off's count)       44,400                 44,513
Standard-cell area, no taps              8,467.0 um2            8,455.2 um2         8,890 um2
SLVT share                               1.1% (573 cells)       4.9% (2,442 cells)  32%
Hold buffers                             1,352 (106.1 um2)      1,139 (86.5 um2)
Hold buffers from setup repair           200                    37
Placed wire (after detailed placement)   289,586 um             290,960 um
Routed wire (sign-off)                   359,645 um             359,228 um
Port skew, ``clk`` at SS (sign-off)      22.7 ps                18.1 ps             5% of the period
Register clock skew, ``clk``, SS and FF  41.9 and 32.5 ps       43.3 and 33.8 ps
Mean insertion, ``clk``, SS and FF       247.4 and 156.0 ps     248.6 and 155.9 ps  within 5 ps
Earliest insertion, ``clk``, SS and FF   228.9 and 145.9 ps     228.9 and 143.1 ps  within 5 ps
Latest insertion, ``clk``, SS and FF     266.2 and 168.7 ps     266.3 and 165.3 ps  within 5 ps
Static IR drop, worst rail               0.77%                  0.77%               3%
=======================================  =====================  ==================  ================

Energy a cycle is full-load standard-cell power over the clock frequency. The register clock skew is ``make
clock-report``'s spread over all registers on the final extraction; the insertion is the drop-in check's (earliest
and latest from the ``func`` models at a 20 ps transition, the mean from the hand-off SDCs). Hold buffers from setup
repair are those that the setup repairs after the tree and after global routing put in on the layout tool's
estimate (132 and 68 at 800 MHz, 18 and 19 at 900 MHz); the rest come from the hold stage on the extraction.

Setup and hold by mode and corner, sign-off's worst slack in ps:

=====  ============  ======  =======  =======
Mode   Check         Corner  800 MHz  900 MHz
=====  ============  ======  =======  =======
func   setup         SS      +62.7    +51.8
func   setup         TT      +327.6   +203.3
func   setup         FF      +386.9   +243.4
func   hold          SS      +14.4    +10.2
func   hold          TT      +7.7     +5.4
func   hold          FF      +2.2     +2.0
func   output setup  SS      +333.4   +228.6
func   output setup  TT      +408.8   +283.3
func   output setup  FF      +449.6   +313.5
func   output hold   SS      +95.9    +95.8
func   output hold   TT      +64.4    +64.5
func   output hold   FF      +45.9    +46.2
shift  setup         SS      +4625.9  +4630.4
shift  setup         TT      +4645.8  +4648.7
shift  setup         FF      +4657.9  +4660.1
shift  hold          SS      +14.4    +10.2
shift  hold          TT      +7.7     +5.4
shift  hold          FF      +2.2     +2.0
shift  output setup  SS      +5550.3  +5542.8
shift  output setup  TT      +5598.0  +5592.5
shift  output setup  FF      +5625.3  +5621.4
shift  output hold   SS      +95.9    +95.8
shift  output hold   TT      +64.4    +64.5
shift  output hold   FF      +45.9    +46.2
=====  ============  ======  =======  =======

Worst setup paths by class
--------------------------

``make path-classes`` times every endpoint's worst path at SS on a stage's layout and gives each class its worst
path: slack, data stages, largest fanout, and the clock arrival at the launching and capturing registers. Placement
is timed with ideal clocks, so its arrivals are zero; after the tree the clocks are propagated, on the placement's
wire estimate. ">400" means no endpoint of the class within 400 ps. The clock gates' and the other ports' worst
paths start at ``scan_en``, which the flow leaves free in ``func`` so that shift paths are repaired too; sign-off
holds it low in ``func``.

=====================  ===============  =======================  ===============  =======================
Class                  800 MHz, placed  800 MHz, after the tree  900 MHz, placed  900 MHz, after the tree
=====================  ===============  =======================  ===============  =======================
clock gate enables     >400             >400                     +157.7           +69.6, 9 st, 284/173
north edge, dsp        +320.7           +285.2, 6 st, 269/241    +185.2           +147.7, 6 st, 284/246
other ports            +211.1           +104.6, 8 st, 269/150    +133.1           +84.6, 7 st, 284/110
SRAM reads             >400             >400                     >400             >400
abort into the lanes   >400             >400                     >400             >400
candidate broadcast    >400             >400                     >400             +202.0, 20 st, 285/238
running outlier count  >400             >400                     +360.6           +363.9, 13 st, 276/238
lane MACs              +63.2            +38.1, 25 st, 269/232    +50.1            +33.3, 28 st, 293/256
other lane logic       +285.7           +261.9, 20 st, 271/238   +195.0           +164.4, 20 st, 292/238
solver                 +114.6           +45.3, 29 st, 282/245    +56.5            +36.0, 29 st, 286/246
other                  +175.2           +139.1, 26 st, 275/237   +190.4           +81.0, 23 st, 284/243
=====================  ===============  =======================  ===============  =======================

After the tree each entry gives the worst slack in ps, the data stages, and the clock arrival at the launching and
capturing registers in ps. Run 20's layout for 800 MHz; run 21's for 900 MHz.

At 900 MHz the lane MACs (``product_mode`` and the operands into the accumulator) and the solver's FMA are the worst
paths, with 28 and 29 stages, as at 800 MHz. After the tree their launching registers are clocked 37 and 41 ps after
their capturing ones; at 800 MHz 37 ps each. The accumulate loop closes on back-to-back cycles, so no register can
enter it (``doc/design_review.rst``, G1). The north edge's 431 ps inside its 680 ps budget met by 148 ps, the SRAM
reads, the abort and the broadcast by more than 200 ps, and the running outlier count by 364 ps.

Each fix that a path report justified went in:

- Synthesis maps the RTL against 1.111 ns (the grade's SDC), and setup repair after the tree swaps to SLVT on the
  cones that miss: 4.9% SLVT, against 1.1% at 800 MHz and the limit of 32%.
- No useful skew. The worst paths met by +51.8 ps at sign-off without it, and a skewed leaf would move the earliest or
  latest insertion that the chip balances to.
- Setup repair spends the slack beyond 20 ps after the tree, as at 800 MHz. The routed layout on sign-off's
  extraction kept +51.8 ps, so the margin held.
- No RTL change. The accumulator's Brent-Kung adder was kept, and the Sklansky and Han-Carlson forms were not tried.

Clock insertion
---------------

The chip balances its tree to release 1.1's insertion, so each grade's insertion must stay within 5 ps of it
(``make check-dropin``). The first 900 MHz layout, with release 1.1's tree settings, missed at 8 of 24 figures:

==============================  =======  =======================  ===========================  ==========================
Figure, ``clk``                 Record   First layout (trunk as   Trunk paid back, port        Port buffer at placement
                                         release 1.1)             buffer in the ECO (release)  instead
==============================  =======  =======================  ===========================  ==========================
func SS earliest                228.9    224.4 (-4.6)             228.9 (-0.0)                 224.5 (-4.5)
func SS mean                    247.4    242.8 (-4.6)             248.6 (+1.2)                 249.3 (+1.9)
func SS latest                  266.2    260.2 (-6.0)             266.3 (+0.1)                 262.0 (-4.3)
func FF earliest                145.9    139.4 (-6.5)             143.1 (-2.8)                 139.6 (-6.3)
func FF mean                    156.0    150.5 (-5.5)             155.9 (-0.1)                 154.8 (-1.2)
func FF latest                  168.7    160.6 (-8.1)             165.3 (-3.5)                 161.7 (-7.1)
==============================  =======  =======================  ===========================  ==========================

- The first layout's tree had 917 buffers against release 1.1's 1,016 and reached the registers 5 to 8 ps earlier.
  Trunk cells were tried on its placed tree (estimated wires), each shifting the mean arrival of every register:

  =================================================  ============  ============
  Trunk, against the tree's BUFx12 root alone        SS (ps)       FF (ps)
  =================================================  ============  ============
  BUFx12 after the root                              +22.6         +13.6
  Root BUFx8, BUFx6f                                 +6.3, +5.6    +2.0, -0.2
  Entry buffer BUFx2, BUFx4 (LVT) ahead of the root  +19.0, +24.1  +10.5, +14.0
  Entry buffer BUFx6f SLVT ahead of the root         +12.3         +8.0
  Root BUFx16f                                       -5.6          -2.1
  Entry BUFx6f SLVT ahead of a BUFx16f root (kept)   +5.5          +5.2
  =================================================  ============  ============

  Cells shift SS 1.5 to 1.7 times as much as FF, while the first layout needed about 5 ps at SS and 6 ps at FF,
  so the kept pair joins a slower entry with a faster root.
- The models' earliest and latest insertion is the mean arrival at the port registers, and the hand-off SDC's mean
  is that over all registers. A port buffer inserted at placement for ``pose_ready`` (below) moved the placement and
  left the port registers 6 ps ahead of the register mean at SS, so that no trunk could centre both. The buffer now
  goes in on the routed layout, which keeps the tree as built.

``pose_ready``
--------------

Timing-driven placement rebuffered ``pose_ready``'s net before the port buffers went in, so its pin drove a buffer
115 um inside the block. Over that wire the chip's driver sees a resistance that the models' lumped pin capacitance
cannot carry, and ``check-models`` found the 16 ``pose_ready`` figures 2.2 to 3.5 ps off the layout's (5,076 of
5,092 within tolerance). The ECO round now puts a buffer at the pin of any input whose net reaches a cell more than
15 um inside, and routes it on the routed layout. The 800 MHz layout has no such port and is unchanged.

Hold buffers
------------

Hold buffers by the endpoint they serve and its state with every hold buffer taken out, both layouts routed and
extracted as sign-off extracts (``make hold-census``; power at TT on each grade's workload):

======================  =========================  =========================
Endpoint served         Release 1.1 (800 MHz)      900 MHz grade
======================  =========================  =========================
Register to register    444                        399
SRAM input pin          394                        229
Port input              272                        279
Scan hop, other leaf    236                        228
Several kinds           6                          4
Fails at FF             1,065 (85.9 um2, 6.1 uW)   917 (73.2 um2, 8.7 uW)
Passes by under 5 ps    235 (16.3 um2, 1.9 uW)     213 (12.7 um2, 2.3 uW)
Passes by 5 ps or more  52 (3.9 um2, 1.0 uW)       9 (0.5 um2, 0.0 uW)
All                     1,352 (106.1 um2, 9.0 uW)  1,139 (86.5 um2, 11.0 uW)
======================  =========================  =========================

No buffer serves an endpoint that fails at SS only. At 900 MHz the hold stage found 804 endpoints failing on the
first extraction, worst -125.1 ps, put in 1,102 buffers in one round, and met hold at the next extraction. The
setup repairs put in 37 on the layout tool's estimate, against 200 at 800 MHz, since at 900 MHz they spent no slack
on slower cells below the 20 ps margin. In the census's timing without buffers, the timer warns that ``clk`` at
1,111 ps and ``ring_clk`` at 10 ns have no common period within its reach; sign-off times no hold across the two
clocks in ``func``.

Power
-----

.. begin power table

Generated by ``scripts/power_table.py`` from run 21, the 900 MHz grade: the final layout ``ransac.def`` (SHA-256
ccec4d9d05d9), its extracted parasitics, and the gate-level activity of the idle window (4.52 us) and of the whole
workload run (218.1 us).

==============================================  ======  =========
Power (mW)                                      Idle    Full load
==============================================  ======  =========
Standard cells, switching                       0.204   5.020
Standard cells, internal                        0.288   7.199
Standard cells, leakage                         0.102   0.095
Standard cells                                  0.594   12.314
10 SRAMs by their views (estimate)              1.289   2.419
10 SRAMs at 1.5 mW each                         15.000  15.000
Total, SRAMs by their views (estimate)          1.883   14.733
Total, SRAMs at 1.5 mW each                     15.594  27.314
10 SRAMs as sign-off's power check counts them  16.289  17.419
Standard-cell leakage at SS, 100 C              0.891   0.822
SRAM leakage at SS (typical view)               1.289   1.289
==============================================  ======  =========

=======================  =====  =========
SRAM by its view (mW)    Idle   Full load
=======================  =====  =========
``u_queue.u_queue_ram``  0.129  0.187
``u_store``              0.129  0.313
A bank, mean of 8        0.129  0.240
=======================  =====  =========

The idle standard-cell power is 4.8% of full load. The chip should plan its supply with the SRAMs at 1.5 mW each
(27.3 mW at full load). Sign-off's power check counts each SRAM at its view's power plus the 1.5 mW that the
specification assumes for it.

.. end power table

.. begin power breakdown

Generated by ``scripts/power_breakdown.py`` from run 21, the 900 MHz grade: the final layout ``ransac.def`` (SHA-256
ccec4d9d05d9) with its extracted parasitics at TT, and the activity files ``idle_window_pins.saif`` (4.52 us) and
``workload_pins.saif`` (218.1 us) of the own power check.

Cells are given the unit that the record Placement by unit labels them with: registers by their RTL names, clock
buffers, top-level clock gates, hold buffers and port buffers by name, the scan enable tree by the pins it drives,
and the other cells by the cells they connect to. Repair buffers and inferred clock gates therefore count in their
unit, and the reset synchronizers count with the ring. The register clock pins are each register's internal power in
a second report in which every register pin but the clock is held at its level, and register data is the rest of the
register's power with its output nets. Leakage is a class of its own.

==================================  =====  =====  =========  =====
Power (mW)                          Idle   %      Full load  %
==================================  =====  =====  =========  =====
solver, without the FMA             0.029  5.0    2.065      16.8
FMA                                 0.006  1.1    0.903      7.3
lane 0                              0.005  0.8    1.048      8.5
lane 1                              0.005  0.8    0.999      8.1
lane 2                              0.005  0.8    0.996      8.1
lane 3                              0.005  0.8    1.004      8.1
lane 4                              0.005  0.8    0.997      8.1
lane 5                              0.005  0.9    0.997      8.1
repeater 0, lanes 0 to 2            0.000  0.1    0.006      0.1
repeater 1, lanes 3 to 5            0.000  0.1    0.006      0.0
score_ctrl and outlier tree         0.005  0.8    0.366      3.0
terminator                          0.002  0.3    0.040      0.3
banks and loader                    0.047  7.9    0.256      2.1
sample queue                        0.001  0.1    0.034      0.3
store                               0.000  0.0    0.000      0.0
result stream                       0.001  0.1    0.004      0.0
ring, configuration, frame control  0.069  11.7   0.072      0.6
clock tree                          0.386  65.0   2.490      20.2
hold buffers                        0.001  0.1    0.011      0.1
port buffers                        0.001  0.1    0.003      0.0
scan distribution and lockup        0.012  2.0    0.012      0.1
unlabelled by the unit map          0.004  0.7    0.004      0.0
Standard cells                      0.594  100.0  12.314     100.0
==================================  =====  =====  =========  =====

==========================  =====  =====  =========  =====
Class (mW)                  Idle   %      Full load  %
==========================  =====  =====  =========  =====
Clock tree and gates        0.409  68.9   2.724      22.1
Register clock pins         0.079  13.3   2.695      21.9
Register data               0.000  0.0    1.839      14.9
Combinational logic         0.004  0.7    4.423      35.9
Hold buffers                0.000  0.0    0.011      0.1
Repeaters and port buffers  0.000  0.0    0.526      4.3
Leakage                     0.102  17.1   0.095      0.8
Standard cells              0.594  100.0  12.314     100.0
==========================  =====  =====  =========  =====

==================================  =====  =====  ========  =====  =====  =======  =======  =====
Full load (mW)                      Clock  Clock  Register  Logic  Hold   Buffers  Leakage  Total
                                    tree   pins   data
==================================  =====  =====  ========  =====  =====  =======  =======  =====
solver, without the FMA             0.076  0.615  0.389     0.686  0.000  0.273    0.025    2.065
FMA                                 0.000  0.414  0.116     0.341  0.000  0.027    0.004    0.903
lane 0                              0.018  0.200  0.207     0.589  0.000  0.029    0.005    1.048
lane 1                              0.017  0.201  0.205     0.548  0.000  0.023    0.005    0.999
lane 2                              0.018  0.199  0.199     0.540  0.000  0.035    0.005    0.996
lane 3                              0.018  0.200  0.206     0.544  0.000  0.031    0.005    1.004
lane 4                              0.019  0.199  0.192     0.537  0.000  0.046    0.005    0.997
lane 5                              0.020  0.199  0.203     0.538  0.000  0.030    0.006    0.997
repeater 0, lanes 0 to 2            0.001  0.005  0.000     0.000  0.000  0.000    0.000    0.006
repeater 1, lanes 3 to 5            0.000  0.005  0.000     0.000  0.000  0.000    0.000    0.006
score_ctrl and outlier tree         0.014  0.262  0.058     0.028  0.000  0.000    0.005    0.366
terminator                          0.002  0.036  0.000     0.000  0.000  0.000    0.001    0.040
banks and loader                    0.009  0.089  0.063     0.063  0.000  0.029    0.003    0.256
sample queue                        0.002  0.029  0.002     0.001  0.000  0.000    0.001    0.034
store                               0.000  0.000  0.000     0.000  0.000  0.000    0.000    0.000
result stream                       0.000  0.001  0.000     0.002  0.000  0.000    0.001    0.004
ring, configuration, frame control  0.023  0.041  0.001     0.001  0.000  0.000    0.006    0.072
clock tree                          2.486  0.000  0.000     0.000  0.000  0.000    0.004    2.490
hold buffers                        0.000  0.000  0.000     0.000  0.011  0.000    0.000    0.011
port buffers                        0.000  0.000  0.000     0.000  0.000  0.003    0.000    0.003
scan distribution and lockup        0.000  0.000  0.000     0.000  0.000  0.001    0.012    0.012
unlabelled by the unit map          0.000  0.000  0.000     0.004  0.000  0.000    0.000    0.004
==================================  =====  =====  ========  =====  =====  =======  =======  =====

.. end power breakdown

Unchecked
---------

- The trunk trials were measured on one placed tree with estimated wires; the kept pair's effect on the routed
  layout is the release's figures above.
- The breakdown by unit gives synthesis-made cells to a unit by their connections, as for release 1.1.
- The 900 MHz grade's power comes from the same workload at 1.111 ns; the bench rounds its half period to the
  picosecond, so the workload ran ``clk`` at 1.112 ns (sign-off's power check says so).
