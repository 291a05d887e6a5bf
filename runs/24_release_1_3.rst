Run 24: release 1.3
===================

Release 1.3 adds revision 1, the frame statistics registers made by a functional ECO, to both speed grades of
release 1.2. Run 24 is its release run and the first end-to-end run of the recipe that builds and signs off all four
levels. It cloned commit 931466b beside the project's lock folder, linked ``build`` to a new, empty folder under
``/var/cache`` and ran ``make -j4 signoff SIGNOFF_FLAGS=--release`` with an empty ``HOME`` at four threads a
session. It started at 03:04 UTC on 2026-12-25 and ended at 07:07 with exit status 0, in one session, with no
resume. Nothing else ran on the machine beside it but file edits and reads.

The run rebuilt synthesis, both grades' layouts, both ECO levels from them, every GDS and every hand-off view. The
four final DEFs are byte for byte those of run 23's working build: 90a8be5c (``ransac``), 3ff18d46
(``ransac_eco1``), ccec4d9d (``ransac_900``) and f7837d7f (``ransac_900_eco1``). Every LEF, timing model,
hand-off SDC and scan chain definition it built is byte for byte the one committed in ``views/``, which sign-off's
``rebuilt`` check confirmed at each level. Sign-off compared each level's figures with its rows of
``runs/signoff.csv`` (release 1.2's rows for the grades, run 23's for the ECO levels) under the release bars.

Time
----

The grades were built side by side, each grade's ECO level after its base. The four levels were then signed off
one after the other, each followed by its own checks, view checks and broken inputs. Times are from the run's log,
in UTC.

===================  =====================  =====================  =====================  ============
Level                Built                  Sign-off               Own checks, faults     Sign-off and
                                                                                          checks
===================  =====================  =====================  =====================  ============
``ransac``           03:04 to 03:33 (29 m)  04:03 to 04:28 (25 m)  04:28 to 04:48 (20 m)  45 m
``ransac_eco1``      03:33 to 04:03 (30 m)  04:48 to 05:16 (28 m)  05:16 to 05:33 (18 m)  46 m
``ransac_900``       03:04 to 03:33 (29 m)  05:33 to 06:04 (31 m)  06:04 to 06:19 (15 m)  46 m
``ransac_900_eco1``  03:33 to 04:02 (29 m)  06:19 to 06:50 (31 m)  06:50 to 07:07 (17 m)  48 m
===================  =====================  =====================  =====================  ============

The build of all four levels took 59 minutes, two levels at a time, and the four sign-offs with their checks 3 hours
4 minutes: 4 hours 3 minutes in all. An ECO level's build is its patch copies, the two syntheses, the ECO's edit and
repair steps, extraction, the GDS and the views.

Sign-off
--------

=============================  ===============  ===============  ===============  ===================
Figure (sign-off, run 24)      ``ransac``       ``ransac_eco1``  ``ransac_900``   ``ransac_900_eco1``
=============================  ===============  ===============  ===============  ===================
Verdict                        PASS (30)        PASS (31)        PASS (30)        PASS (31)
Setup, func SS                 +62.7 ps         +62.7 ps         +51.8 ps         +51.8 ps
Hold, func FF                  +2.2 ps          +2.2 ps          +2.0 ps          +2.0 ps
Standard-cell area             8,467.0 um2      8,633.7 um2      8,455.2 um2      8,622.0 um2
Power, workload at TT          28.36 mW         28.41 mW         29.74 mW         29.79 mW
Clock skew / port skew         37.0 / 22.7 ps   74.4 / 58.8 ps   35.0 / 18.4 ps   76.3 / 58.4 ps
IR drop                        0.77%            0.77%            0.77%            0.77%
Mutants, all / control         29 of 30 /       29 of 30 /       29 of 30 /       29 of 30 /
                               17 of 20         16 of 20         17 of 20         16 of 20
=============================  ===============  ===============  ===============  ===================

The ECO levels' 31 passed checks include ``frozen``: no cell of the grade's layout moved, went or changed size,
1,026 and 1,025 cells were added, and 1,223 and 1,351 nets rerouted, within the goals of 1,060 added and 1,350 and
1,490 rerouted. The levels' survivors among the mutants are the base's 90, 92 and 109, the queue gate's enable (25
at the grades, 26 at the ECO levels, whose numbering counts the new module) and, at the ECO levels, 99 in
``solver_bound``; none is in ``frame_stats``. As sign-off notes, the rtl check's comparison rests on 20,000 random
cycles for 386 and 384 of 36,293 compare points at the grades and 387 and 384 of 37,061 at the ECO levels.

Sign-off of ``ransac_900_eco1``, as the log shows it:

::

    PASS  rebuilt      8 of 8 items passed
    PASS  lock         3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ransac_900_eco1: 31 passed; not applicable: antenna, levels, faults

(The other passed checks, lines left out here: size, structure, grid, design, bench, macros, crossings,
parasitics, electrical, corners, coverage, equiv, routing, exceptions, constrained, clocks, sdc, gatesim, ir.)

Own checks, view checks and broken inputs
-----------------------------------------

Each ran after its level's sign-off in the release recipe, the hand-off SDC check against that sign-off's report.

=============================  ==================  ==================  ==================  ==================
Check                          ``ransac``          ``ransac_eco1``     ``ransac_900``      ``ransac_900_eco1``
=============================  ==================  ==================  ==================  ==================
idle (limit 15%)               5.1%, 0.566 mW      5.7%, 0.636 mW      4.8%, 0.594 mW      5.4%, 0.671 mW
full load                      11.062 mW           11.110 mW           12.314 mW           12.370 mW
vt (SLVT, limit 32%)           1.1%                1.1%                4.9%                4.8%
cells                          49,929              50,955              49,666              50,691
reset-x, abort, sram-access    pass                pass                pass                pass
scan                           pass                pass                pass                pass
views, models                  pass                pass                pass                pass
drop-in against the record     within 0.0 ps       within 1.8 ps       within 3.5 ps       within 3.1 ps
hand-off SDC                   pass                pass                pass                pass
frame statistics unit bench    not run (no ECO)    pass (seed 1)       not run (no ECO)    pass (seed 1)
frame statistics assertions    not run (no ECO)    pass                not run (no ECO)    pass
broken inputs                  every check failed  every check failed  every check failed  every check failed
=============================  ==================  ==================  ==================  ==================

The broken inputs of each level are the idle, vt, cells, reset-x, scan (three), abort and SRAM-access checks', the
view, model, model-arc and hand-off SDC checks', the drop-in check's (a moved pin and a shifted insertion), the
invariant assertions' and the ready bound's; at the ECO levels also the six broken copies of ``frame_stats``, each
failed by the unit bench. The log's lines for ``ransac_900_eco1``:

::

    check handoff-sdc: pass (8 worst slacks within 1 ps of sign-off's, no file sourced)
    check dropin: pass (build/ransac_900_eco1/final/ransac.lef: size, 321 signal pins and 2 supply pins as the map;
        24 insertion figures within 3.1 ps of the record, allowed 5)
    check models: pass (5092 port figures within 2 ps or 1%, insertion delays within 2 ps, func_ss, func_ff,
        shift_ss, shift_ff)
    check idle: pass (idle 5.4% of full load, limit 15%, full load 12.370 mW of 13.07 mW)
    faults: the bench failed on every broken frame_stats
    view faults: every view check failed on its broken input
    drop-in faults: the check failed on a moved pin and on a shifted insertion
    invariant faults: every assertion failed on its broken RTL
    faults: every check failed on its broken input

Revision 1 against its grade
----------------------------

Hold repair. The ECO's repair step measured the paths through the ECO's cells on the extraction with the grade's
margins (3 ps inside, 10 ps at the ports) and ran one round at each grade, as in run 23
(``layout/eco_repair_buffers.tsv`` of each ECO level):

=======  ===============================================  =========  ===================================
Grade    ECO hold before the round                        ECO hold   Buffers
                                                          after
=======  ===============================================  =========  ===================================
800 MHz  -26.7 ps, ``scan_en`` to an SE pin of            +5.4 ps    30: 21 HB1, 7 HB2, 2 HB3
         ``candidates_last[8]``
900 MHz  -24.5 ps, a scan stitch from ``u_scorer`` to     +7.5 ps    28: 19 HB1, 3 HB2, 3 HB3, 3 HB4
         ``slot_aborted[27]/SI``
=======  ===============================================  =========  ===================================

Clock gates. Each ECO level holds 27 clock gates of its own (25 inferred by the synthesis of ``frame_stats``, two
of them split into a copy each), with their test enable on ``scan_en``, on three leaf buffers of the configuration
registers' branch.

Idle standard-cell power at TT on the idle workload, from each level's idle check of this run: 0.566 mW (5.1% of
full load) before and 0.636 mW (5.7%) after at 800 MHz, 0.594 mW (4.8%) before and 0.671 mW (5.4%) after at
900 MHz. Full load rose from 11.062 to 11.110 mW and from 12.314 to 12.370 mW.

.. image:: ../doc/layout_eco1.png
   :width: 600

``ransac_eco1`` of run 24 (final DEF 3ff18d46) with the ECO's cells drawn over the grade's layout, by ``make
GRADE=800 ECO=eco1 eco-picture`` on the release build.

Each block below compares an ECO level with its grade from this run's files: both sign-off reports, both idle check
logs, both DEFs and scan chain tables, and timing runs of the final netlists with each level's hand-off SDCs
(``make GRADE=800 ECO=eco1 THREADS=2 -j2 BASE_SIGNOFF_REPORT=build/signoff/ransac/report.json eco-compare``, and the
same for 900 MHz, on the release build after the recipe). Every figure equals run 23's; the SPEF's SHA-256 differs
from run 23's only because the extraction writes its date into the file's header.

.. begin ransac_eco1 comparison

ransac_eco1 against ransac, generated by ``scripts/eco_compare.py`` for run 24. The counts are the [frozen] check's
of the ECO level's sign-off report (R1); the column beside them is the DEF comparison (D0 against D1). Fill, decap
and tap cells are left out of the cell counts. A cell is moved when its location or orientation differs, and a net
is rerouted when its routing statements differ.

=========================  =====  ================  ======
Change                     Count  DEF               Source
                                  comparison
=========================  =====  ================  ======
Cells added                1,026  1,026             R1
Cells removed              0      0                 R1
Cells resized              0      0                 R1
Cells moved                0      0                 R1
Nets rerouted              1,223  192               R1
New nets                          1,032             D0, D1
Removed nets                      0                 D0, D1
Fill, decap and tap cells         86,022 to 85,200  D0, D1
=========================  =====  ================  ======

Added cells by kind, from D1 against D0, with their area from the cell LEFs. Repair buffers are the cells with the
ECO prefix that no other kind names.

==================  =====  ==========
Added cells         Cells  Area (um2)
==================  =====  ==========
Logic               690    66.88
Read-data OR gates  16     1.40
Flip-flops          256    93.31
Clock leaf buffers  3      0.70
Scan buffers        29     2.42
Repair buffers      32     2.06
All added           1,026  166.77
==================  =====  ==========

Figures of each level's sign-off report and idle check log, and the standard-cell area and routed wire counted from
the DEFs. A figure whose source does not exist yet is marked missing.

==============================================  ========  ===========  ========  =======
Figure                                          ransac    ransac_eco1  Change    Source
==============================================  ========  ===========  ========  =======
Setup slack, func SS (ps)                       62.7      62.7         +0.0      R0 / R1
Hold slack, func SS (ps)                        14.4      14.4         -0.0      R0 / R1
Setup slack, func TT (ps)                       327.6     328.1        +0.5      R0 / R1
Hold slack, func TT (ps)                        7.7       7.7          -0.0      R0 / R1
Setup slack, func FF (ps)                       386.9     387.0        +0.0      R0 / R1
Hold slack, func FF (ps)                        2.2       2.2          +0.0      R0 / R1
Setup slack, shift SS (ps)                      4625.9    4622.9       -3.1      R0 / R1
Hold slack, shift SS (ps)                       14.4      14.4         -0.0      R0 / R1
Setup slack, shift TT (ps)                      4645.8    4644.0       -1.8      R0 / R1
Hold slack, shift TT (ps)                       7.7       7.7          -0.0      R0 / R1
Setup slack, shift FF (ps)                      4657.9    4656.7       -1.2      R0 / R1
Hold slack, shift FF (ps)                       2.2       2.2          +0.0      R0 / R1
Mean insertion of clk, func SS (ps)             247.4     249.2        +1.8      R0 / R1
Mean insertion of clk, func TT (ps)             188.7     190.0        +1.3      R0 / R1
Mean insertion of clk, func FF (ps)             156.0     157.0        +1.0      R0 / R1
Clock skew (ps)                                 37.0      74.4         +37.4     R0 / R1
Port skew (ps)                                  22.7      58.8         +36.2     R0 / R1
Block power, workload at TT (mW)                28.364    28.411       +0.046    R0 / R1
IR drop (mV)                                    5.40      5.40         -0.00     R0 / R1
IR drop (%)                                     0.771     0.771        -0.000    R0 / R1
Cell area (um2)                                 8466.97   8633.74      +166.77   R0 / R1
Routed wire (um)                                359644.9  374370.0     +14725.1  R0 / R1
Vias                                            548,731   566,121      +17,390   R0 / R1
Standard-cell area from the DEF and LEFs (um2)  8466.97   8633.74      +166.77   D0 / D1
Routed wire from the DEF (um)                   359644.9  374370.0     +14725.1  D0 / D1
Standard cells, full load at TT (mW)            11.062    11.110       +0.048    P0 / P1
Standard cells, idle at TT (mW)                 0.566     0.636        +0.070    P0 / P1
==============================================  ========  ===========  ========  =======

Worst slack in ps of each level, and of the worst path through the ECO's cells (their outputs, or from or to the new
registers), from T.

=====  ======  =====  ======  ===========  ======  ===========
Mode   Corner  Check  ransac  ransac_eco1  Change  Through ECO
=====  ======  =====  ======  ===========  ======  ===========
func   SS      setup  62.7    62.7         +0.0    126.9
func   SS      hold   14.4    14.4         +0.0    25.9
func   FF      setup  387.7   386.1        -1.6    658.5
func   FF      hold   2.2     2.2          +0.0    5.5
shift  SS      setup  4625.9  4622.9       -3.0    5527.4
shift  SS      hold   14.4    14.4         +0.0    25.9
shift  FF      setup  4657.9  4656.7       -1.2    5729.7
shift  FF      hold   2.2     2.2          +0.0    5.5
=====  ======  =====  ======  ===========  ======  ===========

==============  ==========  ==========================================================  =============================================================
Worst ECO path  Slack (ps)  Start                                                       End
==============  ==========  ==========================================================  =============================================================
func SS setup   126.9       ``u_config.u_frame_stats.aborted[0]$_SDFFE_PP0P_/QN``       ``u_config.u_frame_stats.aborted[0]$_SDFFE_PP0P_/D``
func FF hold    5.5         ``u_config.u_frame_stats.aborted_last[2]$_SDFFE_PP0P_/QN``  ``u_config.u_frame_stats.candidates_last[3]$_SDFFE_PP0P_/SI``
shift SS setup  5527.4      ``scan_en``                                                 ``eco1_frame_stats_clockgate_12/SE``
shift FF hold   5.5         ``u_config.u_frame_stats.aborted_last[2]$_SDFFE_PP0P_/QN``  ``u_config.u_frame_stats.candidates_last[3]$_SDFFE_PP0P_/SI``
==============  ==========  ==========================================================  =============================================================

Clock arrival at the register clock pins in ps, with the number of pins, from T in mode func. Port skew is the
farthest port register from the mean of all registers.

============  ======  ==============  ===================================  ===================================
Clock         Corner  Sinks           ransac                               ransac_eco1
============  ======  ==============  ===================================  ===================================
``clk``       SS      registers       250.1 to 292.1, mean 266.6 (11,657)  250.9 to 332.9, mean 268.6 (11,913)
``clk``       SS      new registers   none                                 282.3 to 332.9, mean 320.1 (256)
``clk``       SS      port registers  260.9 to 285.5, mean 266.5 (241)     261.5 to 286.2, mean 267.2 (241)
``clk``       SS      port skew       18.9                                 17.7
``ring_clk``  SS      registers       89.7 to 91.1, mean 90.3 (164)        90.5 to 93.2, mean 91.5 (164)
``ring_clk``  SS      port registers  89.7 to 91.1, mean 90.4 (125)        90.5 to 91.7, mean 91.1 (125)
``ring_clk``  SS      port skew       0.8                                  1.0
``clk``       FF      registers       153.1 to 185.6, mean 167.8 (11,657)  153.5 to 202.8, mean 168.9 (11,913)
``clk``       FF      new registers   none                                 174.5 to 202.8, mean 195.2 (256)
``clk``       FF      port registers  163.1 to 179.1, mean 166.8 (241)     163.5 to 179.6, mean 167.3 (241)
``clk``       FF      port skew       11.3                                 10.7
``ring_clk``  FF      registers       53.1 to 54.8, mean 53.9 (164)        53.9 to 55.1, mean 54.4 (164)
``ring_clk``  FF      port registers  53.4 to 54.8, mean 54.0 (125)        53.9 to 54.9, mean 54.4 (125)
``ring_clk``  FF      port skew       0.9                                  0.6
============  ======  ==============  ===================================  ===================================

Registers per scan chain, from C.

=====  ======  ===========  ======
Chain  ransac  ransac_eco1  Change
=====  ======  ===========  ======
0      1,479   1,511        +32
1      1,478   1,510        +32
2      1,478   1,510        +32
3      1,478   1,510        +32
4      1,478   1,510        +32
5      1,477   1,509        +32
6      1,477   1,509        +32
7      1,477   1,509        +32
All    11,822  12,078       +256
=====  ======  ===========  ======

Sources:

- D0: base DEF ``build/ransac/final/ransac.def``, SHA-256 90a8be5cfccf
- D1: ECO DEF ``build/ransac_eco1/final/ransac.def``, SHA-256 3ff18d46112a
- R0: base sign-off report ``build/signoff/ransac/report.json`` (PASS, release run), SHA-256 42af37e6ccf5, of DEF 90a8be5cfccf
- R1: ECO sign-off report ``build/signoff/ransac_eco1/report.json`` (PASS, release run), SHA-256 b932f67dbdb8, of DEF 3ff18d46112a from the [frozen] start 90a8be5cfccf
- P0: base idle check log ``build/ransac/checks/power/power.log``, written 2026-12-25 04:41 UTC
- P1: ECO idle check log ``build/ransac_eco1/checks/power/power.log``, written 2026-12-25 05:27 UTC
- T: timing runs of ``scripts/eco_timing.tcl`` in OpenROAD on each level's final netlist and SPEF, with each level's hand-off SDCs, SHA-256 of the base's ransac.v 665a3463d08e, ransac.spef 787141086c1c, ransac_func.sdc 167f6d74cef2, ransac_shift.sdc 77bab90d3073 and of the ECO level's ransac.v 309fc8919aaa, ransac.spef dc4d77586067, ransac_func.sdc 09fb81814003, ransac_shift.sdc d45c41e09179
- C: scan chain tables ``build/ransac/final/ransac.scan_chains.tsv`` and ``build/ransac_eco1/final/ransac.scan_chains.tsv``

.. end ransac_eco1 comparison

.. begin ransac_900_eco1 comparison

ransac_900_eco1 against ransac_900, generated by ``scripts/eco_compare.py`` for run 24. The counts are the [frozen]
check's of the ECO level's sign-off report (R1); the column beside them is the DEF comparison (D0 against D1). Fill,
decap and tap cells are left out of the cell counts. A cell is moved when its location or orientation differs, and a
net is rerouted when its routing statements differ.

=========================  =====  ================  ======
Change                     Count  DEF               Source
                                  comparison
=========================  =====  ================  ======
Cells added                1,025  1,025             R1
Cells removed              0      0                 R1
Cells resized              0      0                 R1
Cells moved                0      0                 R1
Nets rerouted              1,351  321               R1
New nets                          1,031             D0, D1
Removed nets                      0                 D0, D1
Fill, decap and tap cells         85,267 to 84,458  D0, D1
=========================  =====  ================  ======

Added cells by kind, from D1 against D0, with their area from the cell LEFs. Repair buffers are the cells with the
ECO prefix that no other kind names.

==================  =====  ==========
Added cells         Cells  Area (um2)
==================  =====  ==========
Logic               691    67.02
Read-data OR gates  16     1.40
Flip-flops          256    93.31
Clock leaf buffers  3      0.52
Scan buffers        29     2.51
Repair buffers      30     2.04
All added           1,025  166.81
==================  =====  ==========

Figures of each level's sign-off report and idle check log, and the standard-cell area and routed wire counted from
the DEFs. A figure whose source does not exist yet is marked missing.

==============================================  ==========  ===============  ========  =======
Figure                                          ransac_900  ransac_900_eco1  Change    Source
==============================================  ==========  ===============  ========  =======
Setup slack, func SS (ps)                       51.8        51.8             +0.0      R0 / R1
Hold slack, func SS (ps)                        10.2        10.4             +0.2      R0 / R1
Setup slack, func TT (ps)                       203.3       202.2            -1.1      R0 / R1
Hold slack, func TT (ps)                        5.4         5.5              +0.1      R0 / R1
Setup slack, func FF (ps)                       243.4       241.8            -1.6      R0 / R1
Hold slack, func FF (ps)                        2.0         2.0              -0.0      R0 / R1
Setup slack, shift SS (ps)                      4630.4      4629.2           -1.2      R0 / R1
Hold slack, shift SS (ps)                       10.2        10.4             +0.2      R0 / R1
Setup slack, shift TT (ps)                      4648.7      4647.9           -0.7      R0 / R1
Hold slack, shift TT (ps)                       5.4         5.5              +0.1      R0 / R1
Setup slack, shift FF (ps)                      4660.1      4659.6           -0.5      R0 / R1
Hold slack, shift FF (ps)                       2.0         2.0              -0.0      R0 / R1
Mean insertion of clk, func SS (ps)             248.6       250.5            +1.9      R0 / R1
Mean insertion of clk, func TT (ps)             189.1       190.5            +1.4      R0 / R1
Mean insertion of clk, func FF (ps)             155.9       156.9            +1.1      R0 / R1
Clock skew (ps)                                 35.0        76.3             +41.3     R0 / R1
Port skew (ps)                                  18.4        58.4             +40.0     R0 / R1
Block power, workload at TT (mW)                29.741      29.792           +0.051    R0 / R1
IR drop (mV)                                    5.40        5.41             +0.01     R0 / R1
IR drop (%)                                     0.771       0.772            +0.001    R0 / R1
Cell area (um2)                                 8455.16     8621.97          +166.81   R0 / R1
Routed wire (um)                                359228.2    372542.9         +13314.8  R0 / R1
Vias                                            546,013     563,764          +17,751   R0 / R1
Standard-cell area from the DEF and LEFs (um2)  8455.16     8621.97          +166.81   D0 / D1
Routed wire from the DEF (um)                   359228.2    372542.9         +13314.8  D0 / D1
Standard cells, full load at TT (mW)            12.314      12.370           +0.056    P0 / P1
Standard cells, idle at TT (mW)                 0.594       0.671            +0.077    P0 / P1
==============================================  ==========  ===============  ========  =======

Worst slack in ps of each level, and of the worst path through the ECO's cells (their outputs, or from or to the new
registers), from T.

=====  ======  =====  ==========  ===============  ======  ===========
Mode   Corner  Check  ransac_900  ransac_900_eco1  Change  Through ECO
=====  ======  =====  ==========  ===============  ======  ===========
func   SS      setup  51.8        51.8             +0.0    131.5
func   SS      hold   10.2        10.4             +0.2    24.8
func   FF      setup  242.8       242.3            -0.5    585.0
func   FF      hold   2.0         2.0              +0.0    7.5
shift  SS      setup  4630.4      4629.2           -1.2    5566.3
shift  SS      hold   10.2        10.4             +0.2    24.8
shift  FF      setup  4660.1      4659.6           -0.5    5747.6
shift  FF      hold   2.0         2.0              +0.0    7.5
=====  ======  =====  ==========  ===============  ======  ===========

==============  ==========  ===========================================================  ===========================================================
Worst ECO path  Slack (ps)  Start                                                        End
==============  ==========  ===========================================================  ===========================================================
func SS setup   131.5       ``u_config.u_frame_stats.candidates[0]$_SDFFE_PP0P_/QN``     ``u_config.u_frame_stats.candidates[6]$_SDFFE_PP0P_/D``
func FF hold    7.5         ``u_config.u_frame_stats.waiting_aborted[57]$_DFFE_PP_/QN``  ``u_config.u_frame_stats.waiting_aborted[16]$_DFFE_PP_/SI``
shift SS setup  5566.3      ``scan_en``                                                  ``eco1_frame_stats_clockgate_6/SE``
shift FF hold   7.5         ``u_config.u_frame_stats.waiting_aborted[57]$_DFFE_PP_/QN``  ``u_config.u_frame_stats.waiting_aborted[16]$_DFFE_PP_/SI``
==============  ==========  ===========================================================  ===========================================================

Clock arrival at the register clock pins in ps, with the number of pins, from T in mode func. Port skew is the
farthest port register from the mean of all registers.

============  ======  ==============  ===================================  ===================================
Clock         Corner  Sinks           ransac_900                           ransac_900_eco1
============  ======  ==============  ===================================  ===================================
``clk``       SS      registers       244.3 to 287.5, mean 267.9 (11,657)  244.9 to 335.4, mean 270.0 (11,913)
``clk``       SS      new registers   none                                 281.4 to 335.4, mean 328.1 (256)
``clk``       SS      port registers  264.2 to 279.6, mean 267.2 (241)     264.8 to 280.2, mean 267.7 (241)
``clk``       SS      port skew       11.7                                 10.1
``ring_clk``  SS      registers       90.2 to 91.8, mean 90.9 (164)        90.4 to 91.9, mean 91.1 (164)
``ring_clk``  SS      port registers  90.4 to 91.8, mean 91.0 (125)        90.4 to 91.8, mean 91.0 (125)
``ring_clk``  SS      port skew       0.9                                  0.7
``clk``       FF      registers       147.8 to 181.6, mean 167.5 (11,657)  148.2 to 201.9, mean 168.6 (11,913)
``clk``       FF      new registers   none                                 172.9 to 201.9, mean 196.8 (256)
``clk``       FF      port registers  162.9 to 171.2, mean 164.7 (241)     163.3 to 171.6, mean 165.1 (241)
``clk``       FF      port skew       4.6                                  5.3
``ring_clk``  FF      registers       52.9 to 54.9, mean 54.1 (164)        53.2 to 54.9, mean 54.2 (164)
``ring_clk``  FF      port registers  53.8 to 54.9, mean 54.3 (125)        53.8 to 54.9, mean 54.3 (125)
``ring_clk``  FF      port skew       0.8                                  0.7
============  ======  ==============  ===================================  ===================================

Registers per scan chain, from C.

=====  ==========  ===============  ======
Chain  ransac_900  ransac_900_eco1  Change
=====  ==========  ===============  ======
0      1,479       1,511            +32
1      1,478       1,510            +32
2      1,478       1,510            +32
3      1,478       1,510            +32
4      1,478       1,510            +32
5      1,477       1,509            +32
6      1,477       1,509            +32
7      1,477       1,509            +32
All    11,822      12,078           +256
=====  ==========  ===============  ======

Sources:

- D0: base DEF ``build/ransac_900/final/ransac.def``, SHA-256 ccec4d9d05d9
- D1: ECO DEF ``build/ransac_900_eco1/final/ransac.def``, SHA-256 f7837d7f46ef
- R0: base sign-off report ``build/signoff/ransac_900/report.json`` (PASS, release run), SHA-256 59a0ead20357, of DEF ccec4d9d05d9
- R1: ECO sign-off report ``build/signoff/ransac_900_eco1/report.json`` (PASS, release run), SHA-256 a5e2c83d8c9e, of DEF f7837d7f46ef from the [frozen] start ccec4d9d05d9
- P0: base idle check log ``build/ransac_900/checks/power/power.log``, written 2026-12-25 06:14 UTC
- P1: ECO idle check log ``build/ransac_900_eco1/checks/power/power.log``, written 2026-12-25 07:01 UTC
- T: timing runs of ``scripts/eco_timing.tcl`` in OpenROAD on each level's final netlist and SPEF, with each level's hand-off SDCs, SHA-256 of the base's ransac.v 3302db581b20, ransac.spef 5ece176ce3ed, ransac_func.sdc bc975697d36e, ransac_shift.sdc 9a1432fcb475 and of the ECO level's ransac.v 62f6bafc513d, ransac.spef 3a7b242c3aa3, ransac_func.sdc 66293ea19650, ransac_shift.sdc 119bb137e18f
- C: scan chain tables ``build/ransac_900/final/ransac.scan_chains.tsv`` and ``build/ransac_900_eco1/final/ransac.scan_chains.tsv``

.. end ransac_900_eco1 comparison

What was not run
----------------

- Nothing of the recipe was left out or run twice. The comparison blocks, the picture and the drop-in tables were
  made after the recipe from the release build, by the make targets that they name.
- CI's own machine was not timed.
