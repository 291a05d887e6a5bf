Run 29: release 1.5
===================

Release 1.5 carries revision 1's clock on a tap (run 28) beside both grades' layouts of release 1.4. Run 29 is its
release run. It cloned commit c2903f4 beside the project's lock folder, linked ``build`` to a new, empty folder
under ``/var/cache`` and ran ``make -j4 signoff SIGNOFF_FLAGS=--release`` with an empty ``HOME`` at four threads a
session. It started at 00:25 UTC on 2026-12-26 and ended at 02:32 with exit status 0, in one session, with no
resume. Beside it ran file edits and reads, CI on a clean clone of c2903f4 (``.ci/run`` with an empty
``HOME``, 33 of 33 passed in 11 minutes 36 seconds, a time that is not CI's own since the release ran beside it),
and the comparison of each revision 1 level with its grade after that level's checks had finished.

The four final DEFs are byte for byte those of the working builds: cb7e1e6c (``ransac``) and 88ea4800
(``ransac_900``) of runs 26 and 27, 7405f135 (``ransac_eco1``) and acc1c2fa (``ransac_900_eco1``) of run 28.
Sign-off's ``rebuilt`` check found every committed view equal to the one built at each level. Sign-off compared each
level's figures with its rows of ``runs/signoff.csv`` under the release bars: the grades' rows of run 24 and the
revision 1 levels' rows of run 28, and every figure lay within 2%.

Time
----

The grades were built side by side, each grade's ECO level after its base, and the four levels were then signed
off one after the other, each followed by its own checks, view checks and broken inputs. Times are from the files'
times in the release build, in UTC.

===================  ======================  =====================  =====================  ============
Level                Built, views included   Sign-off               Own checks, faults     Sign-off and
                                                                                           checks
===================  ======================  =====================  =====================  ============
``ransac``           00:25 to 00:39          00:54 to 01:11 (17 m)  01:11 to 01:17 (6 m)   23 m
``ransac_eco1``      after ``ransac``        01:17 to 01:33 (16 m)  01:33 to 01:41 (8 m)   24 m
``ransac_900``       00:25 to 00:39          01:41 to 01:58 (17 m)  01:58 to 02:06 (8 m)   25 m
``ransac_900_eco1``  after ``ransac_900``    02:06 to 02:24 (18 m)  02:24 to 02:32 (8 m)   26 m
===================  ======================  =====================  =====================  ============

The build of all four levels took 29 minutes, two levels at a time, and the four sign-offs with their checks 1 hour
38 minutes: 2 hours 7 minutes in all.

Sign-off
--------

=============================  ===============  ===============  ===============  ===================
Figure (sign-off, run 29)      ``ransac``       ``ransac_eco1``  ``ransac_900``   ``ransac_900_eco1``
=============================  ===============  ===============  ===============  ===================
Verdict                        PASS (30)        PASS (31)        PASS (30)        PASS (31)
Setup, func SS                 +64.9 ps         +64.9 ps         +52.4 ps         +50.9 ps
Hold, worst corner (FF)        +2.5 ps          +2.5 ps          +1.8 ps          +1.8 ps
Standard-cell area             8,415.4 um2      8,581.7 um2      8,488.0 um2      8,654.2 um2
Power, workload at TT          28.20 mW         28.27 mW         29.86 mW         29.92 mW
Clock skew / port skew         31.8 / 18.8 ps   39.5 / 26.7 ps   22.9 / 12.0 ps   26.7 / 15.9 ps
IR drop                        0.76%            0.76%            0.78%            0.78%
Mutants, all / control         29 of 30 /       29 of 30 /       29 of 30 /       29 of 30 /
                               17 of 20         17 of 20         17 of 20         17 of 20
Cells added, nets rerouted     none             1,013, 1,349     none             1,014, 1,222
=============================  ===============  ===============  ===============  ===================

Each level's ``record`` check passed (21 of 21 items). The ECO levels' 31 passed checks include ``frozen``: no cell
of the grade's layout moved, went or changed size.

Own checks, view checks and broken inputs
-----------------------------------------

Each ran after its level's sign-off in the release recipe, the hand-off SDC check against that sign-off's report,
and every broken input of each level failed its check (96 broken-input lines in the log, none that passed).

=============================  ==================  ==================  ==================  ==================
Check                          ``ransac``          ``ransac_eco1``     ``ransac_900``      ``ransac_900_eco1``
=============================  ==================  ==================  ==================  ==================
idle (limit 15%)               4.6%, 0.505 mW      5.4%, 0.592 mW      5.0%, 0.618 mW      5.7%, 0.706 mW
full load                      10.902 mW           10.974 mW           12.431 mW           12.495 mW
vt (SLVT, limit 32%)           2.9%                2.8%                4.3%                4.3%
cells                          48,965              49,978              49,971              50,985
reset-x, abort, sram-access    pass                pass                pass                pass
scan                           pass                pass                pass                pass
views, models                  pass                pass                pass                pass
drop-in against the record     within 3.5 ps       within 3.5 ps       within 4.9 ps       within 4.9 ps
hand-off SDC                   pass                pass                pass                pass
frame statistics bench         (none)              pass                (none)              pass
=============================  ==================  ==================  ==================  ==================

Revision 1's idle power rose by 0.017 mW (800 MHz) and 0.014 mW (900 MHz) over release 1.4's, about the three
clock buffers that the tap and the ungated registers' leaf add, which run every cycle.

The ECO levels' comparison with their grades, made from this run's DEFs, sign-off reports and idle logs by ``make
eco-compare``, follows. Hold is the grade's at every mode and corner at both levels. Setup misses review finding
E5's target of no loss beyond 0.5 ps in shift at 800 MHz (SS -2.0, TT -1.3, FF -0.9 ps) and at 900 MHz in func SS
(-1.4 ps) and shift SS and TT (``runs/28_eco_clock_tap.rst`` gives the traced paths); the README lists it.

Revision 1 beside its grade
---------------------------

.. begin ransac_eco1 comparison

ransac_eco1 against ransac, generated by ``scripts/eco_compare.py`` for run 29. The counts are the [frozen] check's
of the ECO level's sign-off report (R1); the column beside them is the DEF comparison (D0 against D1). Fill, decap
and tap cells are left out of the cell counts. A cell is moved when its location or orientation differs, and a net
is rerouted when its routing statements differ.

=========================  =====  ================  ======
Change                     Count  DEF               Source
                                  comparison
=========================  =====  ================  ======
Cells added                1,013  1,013             R1
Cells removed              0      0                 R1
Cells resized              0      0                 R1
Cells moved                0      0                 R1
Nets rerouted              1,349  331               R1
New nets                          1,019             D0, D1
Removed nets                      0                 D0, D1
Fill, decap and tap cells         86,035 to 85,282  D0, D1
=========================  =====  ================  ======

Added cells by kind, from D1 against D0, with their area from the cell LEFs. Repair buffers are the cells with the
ECO prefix that no other kind names.

==================  =====  ==========
Added cells         Cells  Area (um2)
==================  =====  ==========
Logic               696    67.11
Read-data OR gates  16     1.40
Flip-flops          256    93.31
Clock leaf buffers  6      1.40
Scan buffers        29     2.52
Repair buffers      10     0.64
All added           1,013  166.39
==================  =====  ==========

Figures of each level's sign-off report and idle check log, and the standard-cell area and routed wire counted from
the DEFs. A figure whose source does not exist yet is marked missing.

==============================================  ========  ===========  ========  =======
Figure                                          ransac    ransac_eco1  Change    Source
==============================================  ========  ===========  ========  =======
Setup slack, func SS (ps)                       64.9      64.9         -0.0      R0 / R1
Hold slack, func SS (ps)                        15.0      15.0         +0.0      R0 / R1
Setup slack, func TT (ps)                       324.0     324.6        +0.6      R0 / R1
Hold slack, func TT (ps)                        6.9       6.9          +0.0      R0 / R1
Setup slack, func FF (ps)                       374.0     373.7        -0.3      R0 / R1
Hold slack, func FF (ps)                        2.5       2.5          -0.0      R0 / R1
Setup slack, shift SS (ps)                      4626.9    4624.9       -2.0      R0 / R1
Hold slack, shift SS (ps)                       15.0      15.0         +0.0      R0 / R1
Setup slack, shift TT (ps)                      4645.9    4644.5       -1.3      R0 / R1
Hold slack, shift TT (ps)                       6.9       6.9          +0.0      R0 / R1
Setup slack, shift FF (ps)                      4657.4    4656.5       -0.9      R0 / R1
Hold slack, shift FF (ps)                       2.5       2.5          -0.0      R0 / R1
Mean insertion of clk, func SS (ps)             245.7     245.9        +0.2      R0 / R1
Mean insertion of clk, func TT (ps)             186.1     186.3        +0.1      R0 / R1
Mean insertion of clk, func FF (ps)             152.6     152.7        +0.1      R0 / R1
Clock skew (ps)                                 31.8      39.5         +7.8      R0 / R1
Port skew (ps)                                  18.8      26.7         +7.9      R0 / R1
Block power, workload at TT (mW)                28.204    28.275       +0.071    R0 / R1
IR drop (mV)                                    5.34      5.35         +0.01     R0 / R1
IR drop (%)                                     0.763     0.764        +0.001    R0 / R1
Cell area (um2)                                 8415.36   8581.74      +166.39   R0 / R1
Routed wire (um)                                358985.5  374064.0     +15078.4  R0 / R1
Vias                                            541,589   560,440      +18,851   R0 / R1
Standard-cell area from the DEF and LEFs (um2)  8415.36   8581.74      +166.39   D0 / D1
Routed wire from the DEF (um)                   358985.5  374064.0     +15078.4  D0 / D1
Standard cells, full load at TT (mW)            10.902    10.974       +0.072    P0 / P1
Standard cells, idle at TT (mW)                 0.505     0.592        +0.087    P0 / P1
==============================================  ========  ===========  ========  =======

Worst slack in ps of each level, and of the worst path through the ECO's cells (their outputs, or from or to the new
registers), from T.

=====  ======  =====  ======  ===========  ======  ===========
Mode   Corner  Check  ransac  ransac_eco1  Change  Through ECO
=====  ======  =====  ======  ===========  ======  ===========
func   SS      setup  64.9    64.9         +0.0    159.9
func   SS      hold   15.0    15.0         +0.0    27.4
func   FF      setup  374.0   373.7        -0.3    666.6
func   FF      hold   2.5     2.5          +0.0    7.9
shift  SS      setup  4626.9  4624.9       -2.0    5632.5
shift  SS      hold   15.0    15.0         +0.0    27.4
shift  FF      setup  4657.4  4656.5       -0.9    5775.9
shift  FF      hold   2.5     2.5          +0.0    7.9
=====  ======  =====  ======  ===========  ======  ===========

==============  ==========  ==============================================================  ===========================================================
Worst ECO path  Slack (ps)  Start                                                           End
==============  ==========  ==============================================================  ===========================================================
func SS setup   159.9       ``u_config.u_frame_stats.candidates[0]$_SDFFE_PP0P_/QN``        ``u_config.u_frame_stats.candidates[8]$_SDFFE_PP0P_/D``
func FF hold    7.9         ``u_config.u_frame_stats.waiting_candidates[53]$_DFFE_PP_/QN``  ``u_config.u_frame_stats.waiting_aborted[35]$_DFFE_PP_/SI``
shift SS setup  5632.5      ``scan_en``                                                     ``eco1_frame_stats_clockgate_11/SE``
shift FF hold   7.9         ``u_config.u_frame_stats.waiting_candidates[53]$_DFFE_PP_/QN``  ``u_config.u_frame_stats.waiting_aborted[35]$_DFFE_PP_/SI``
==============  ==========  ==============================================================  ===========================================================

Clock arrival at the register clock pins in ps, with the number of pins, from T in mode func. Port skew is the
farthest port register from the mean of all registers.

============  ======  ==============  ===================================  ===================================
Clock         Corner  Sinks           ransac                               ransac_eco1
============  ======  ==============  ===================================  ===================================
``clk``       SS      registers       241.0 to 279.5, mean 264.7 (11,659)  234.1 to 279.5, mean 264.9 (11,915)
``clk``       SS      new registers   none                                 234.1 to 262.8, mean 254.3 (256)
``clk``       SS      port registers  247.7 to 273.0, mean 263.8 (242)     247.8 to 273.0, mean 263.8 (242)
``clk``       SS      port skew       17.0                                 17.1
``ring_clk``  SS      registers       86.2 to 91.1, mean 89.7 (164)        87.0 to 91.3, mean 90.0 (164)
``ring_clk``  SS      port registers  89.8 to 91.1, mean 90.5 (125)        90.0 to 91.3, mean 90.7 (125)
``ring_clk``  SS      port skew       1.4                                  1.3
``clk``       FF      registers       147.3 to 175.1, mean 163.9 (11,659)  146.7 to 175.1, mean 164.0 (11,915)
``clk``       FF      new registers   none                                 146.7 to 162.6, mean 156.4 (256)
``clk``       FF      port registers  150.2 to 170.8, mean 165.1 (242)     150.3 to 170.8, mean 165.1 (242)
``clk``       FF      port skew       13.7                                 13.7
``ring_clk``  FF      registers       51.8 to 54.3, mean 53.4 (164)        52.1 to 54.4, mean 53.5 (164)
``ring_clk``  FF      port registers  53.0 to 54.3, mean 53.7 (125)        53.1 to 54.4, mean 53.8 (125)
``ring_clk``  FF      port skew       1.0                                  0.9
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
5      1,478   1,510        +32
6      1,478   1,510        +32
7      1,477   1,509        +32
All    11,824  12,080       +256
=====  ======  ===========  ======

Sources:

- D0: base DEF ``build/ransac/final/ransac.def``, SHA-256 cb7e1e6cf5bf
- D1: ECO DEF ``build/ransac_eco1/final/ransac.def``, SHA-256 7405f135dc6f
- R0: base sign-off report ``build/signoff/ransac/report.json`` (PASS, release run), SHA-256 006966cea5ba, of DEF cb7e1e6cf5bf
- R1: ECO sign-off report ``build/signoff/ransac_eco1/report.json`` (PASS, release run), SHA-256 7c6bac86029b, of DEF 7405f135dc6f from the [frozen] start cb7e1e6cf5bf
- P0: base idle check log ``build/ransac/checks/power/power.log``, written 2026-12-26 01:14 UTC
- P1: ECO idle check log ``build/ransac_eco1/checks/power/power.log``, written 2026-12-26 01:38 UTC
- T: timing runs of ``scripts/eco_timing.tcl`` in OpenROAD on each level's final netlist and SPEF, with each level's hand-off SDCs, SHA-256 of the base's ransac.v 859fdfeaadaa, ransac.spef 1f037898f555, ransac_func_ss.sdc d3d14457b3c6, ransac_func_ff.sdc 3e905531a102, ransac_shift_ss.sdc 80c73da93452, ransac_shift_ff.sdc 0cf26b60fd4d and of the ECO level's ransac.v 1dfe708f803a, ransac.spef d46e8dccdfa4, ransac_func_ss.sdc 01fba9dcc58b, ransac_func_ff.sdc 18cf7e8a3ded, ransac_shift_ss.sdc 1c6c78b5ee14, ransac_shift_ff.sdc 1d29978b7229
- C: scan chain tables ``build/ransac/final/ransac.scan_chains.tsv`` and ``build/ransac_eco1/final/ransac.scan_chains.tsv``

.. end ransac_eco1 comparison

.. begin ransac_900_eco1 comparison

ransac_900_eco1 against ransac_900, generated by ``scripts/eco_compare.py`` for run 29. The counts are the [frozen]
check's of the ECO level's sign-off report (R1); the column beside them is the DEF comparison (D0 against D1). Fill,
decap and tap cells are left out of the cell counts. A cell is moved when its location or orientation differs, and a
net is rerouted when its routing statements differ.

=========================  =====  ================  ======
Change                     Count  DEF               Source
                                  comparison
=========================  =====  ================  ======
Cells added                1,014  1,014             R1
Cells removed              0      0                 R1
Cells resized              0      0                 R1
Cells moved                0      0                 R1
Nets rerouted              1,222  203               R1
New nets                          1,020             D0, D1
Removed nets                      0                 D0, D1
Fill, decap and tap cells         86,465 to 85,737  D0, D1
=========================  =====  ================  ======

Added cells by kind, from D1 against D0, with their area from the cell LEFs. Repair buffers are the cells with the
ECO prefix that no other kind names.

==================  =====  ==========
Added cells         Cells  Area (um2)
==================  =====  ==========
Logic               697    67.18
Read-data OR gates  16     1.40
Flip-flops          256    93.31
Clock leaf buffers  6      1.11
Scan buffers        29     2.52
Repair buffers      10     0.63
All added           1,014  166.15
==================  =====  ==========

Figures of each level's sign-off report and idle check log, and the standard-cell area and routed wire counted from
the DEFs. A figure whose source does not exist yet is marked missing.

==============================================  ==========  ===============  ========  =======
Figure                                          ransac_900  ransac_900_eco1  Change    Source
==============================================  ==========  ===============  ========  =======
Setup slack, func SS (ps)                       52.4        50.9             -1.4      R0 / R1
Hold slack, func SS (ps)                        12.0        13.3             +1.3      R0 / R1
Setup slack, func TT (ps)                       202.4       202.7            +0.3      R0 / R1
Hold slack, func TT (ps)                        5.8         6.9              +1.1      R0 / R1
Setup slack, func FF (ps)                       244.0       243.5            -0.5      R0 / R1
Hold slack, func FF (ps)                        1.8         1.8              +0.0      R0 / R1
Setup slack, shift SS (ps)                      4629.1      4628.2           -0.9      R0 / R1
Hold slack, shift SS (ps)                       12.0        13.3             +1.3      R0 / R1
Setup slack, shift TT (ps)                      4647.1      4646.6           -0.6      R0 / R1
Hold slack, shift TT (ps)                       5.8         6.9              +1.1      R0 / R1
Setup slack, shift FF (ps)                      4658.3      4657.8           -0.4      R0 / R1
Hold slack, shift FF (ps)                       1.8         1.8              +0.0      R0 / R1
Mean insertion of clk, func SS (ps)             247.5       247.8            +0.3      R0 / R1
Mean insertion of clk, func TT (ps)             187.5       187.7            +0.2      R0 / R1
Mean insertion of clk, func FF (ps)             153.6       153.8            +0.2      R0 / R1
Clock skew (ps)                                 22.9        26.7             +3.8      R0 / R1
Port skew (ps)                                  12.0        15.9             +3.9      R0 / R1
Block power, workload at TT (mW)                29.858      29.917           +0.059    R0 / R1
IR drop (mV)                                    5.46        5.45             -0.00     R0 / R1
IR drop (%)                                     0.779       0.779            -0.000    R0 / R1
Cell area (um2)                                 8488.01     8654.16          +166.15   R0 / R1
Routed wire (um)                                361829.5    375946.0         +14116.4  R0 / R1
Vias                                            549,708     567,619          +17,911   R0 / R1
Standard-cell area from the DEF and LEFs (um2)  8488.01     8654.16          +166.15   D0 / D1
Routed wire from the DEF (um)                   361829.5    375946.0         +14116.4  D0 / D1
Standard cells, full load at TT (mW)            12.431      12.495           +0.064    P0 / P1
Standard cells, idle at TT (mW)                 0.618       0.706            +0.088    P0 / P1
==============================================  ==========  ===============  ========  =======

Worst slack in ps of each level, and of the worst path through the ECO's cells (their outputs, or from or to the new
registers), from T.

=====  ======  =====  ==========  ===============  ======  ===========
Mode   Corner  Check  ransac_900  ransac_900_eco1  Change  Through ECO
=====  ======  =====  ==========  ===============  ======  ===========
func   SS      setup  52.4        50.9             -1.5    92.6
func   SS      hold   12.0        13.3             +1.3    30.4
func   FF      setup  244.0       243.5            -0.5    563.0
func   FF      hold   1.8         1.8              +0.0    9.3
shift  SS      setup  4629.1      4628.2           -0.9    5650.6
shift  SS      hold   12.0        13.3             +1.3    30.4
shift  FF      setup  4658.3      4657.8           -0.5    5785.7
shift  FF      hold   1.8         1.8              +0.0    9.3
=====  ======  =====  ==========  ===============  ======  ===========

==============  ==========  =============================================================  ==============================================================
Worst ECO path  Slack (ps)  Start                                                          End
==============  ==========  =============================================================  ==============================================================
func SS setup   92.6        ``u_terminator.pending[1]$_SDFFE_PP0P_/QN``                    ``u_config.u_frame_stats.waiting_aborted[34]$_DFFE_PP_/D``
func FF hold    9.3         ``u_config.u_frame_stats.waiting_candidates[8]$_DFFE_PP_/QN``  ``u_config.u_frame_stats.waiting_candidates[33]$_DFFE_PP_/SI``
shift SS setup  5650.6      ``scan_en``                                                    ``eco1_frame_stats_clockgate_8/SE``
shift FF hold   9.3         ``u_config.u_frame_stats.waiting_candidates[8]$_DFFE_PP_/QN``  ``u_config.u_frame_stats.waiting_candidates[33]$_DFFE_PP_/SI``
==============  ==========  =============================================================  ==============================================================

Clock arrival at the register clock pins in ps, with the number of pins, from T in mode func. Port skew is the
farthest port register from the mean of all registers.

============  ======  ==============  ===================================  ===================================
Clock         Corner  Sinks           ransac_900                           ransac_900_eco1
============  ======  ==============  ===================================  ===================================
``clk``       SS      registers       253.8 to 277.3, mean 266.9 (11,659)  248.2 to 278.0, mean 267.2 (11,915)
``clk``       SS      new registers   none                                 248.2 to 273.4, mean 268.0 (256)
``clk``       SS      port registers  260.7 to 271.1, mean 266.0 (243)     260.8 to 271.2, mean 266.1 (243)
``clk``       SS      port skew       6.1                                  6.3
``ring_clk``  SS      registers       85.5 to 92.4, mean 90.1 (164)        86.3 to 92.8, mean 90.4 (164)
``ring_clk``  SS      port registers  89.1 to 92.4, mean 91.1 (126)        89.4 to 92.8, mean 91.3 (126)
``ring_clk``  SS      port skew       2.4                                  2.4
``clk``       FF      registers       153.8 to 173.1, mean 165.2 (11,659)  153.9 to 173.1, mean 165.3 (11,915)
``clk``       FF      new registers   none                                 155.3 to 171.1, mean 165.5 (256)
``clk``       FF      port registers  160.8 to 166.7, mean 163.8 (243)     160.8 to 166.8, mean 163.8 (243)
``clk``       FF      port skew       4.4                                  4.5
``ring_clk``  FF      registers       51.3 to 55.4, mean 53.7 (164)        51.6 to 55.5, mean 53.9 (164)
``ring_clk``  FF      port registers  52.9 to 55.4, mean 54.3 (126)        53.1 to 55.5, mean 54.4 (126)
``ring_clk``  FF      port skew       1.6                                  1.7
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
5      1,478       1,510            +32
6      1,478       1,510            +32
7      1,477       1,509            +32
All    11,824      12,080           +256
=====  ==========  ===============  ======

Sources:

- D0: base DEF ``build/ransac_900/final/ransac.def``, SHA-256 88ea48001682
- D1: ECO DEF ``build/ransac_900_eco1/final/ransac.def``, SHA-256 acc1c2fad095
- R0: base sign-off report ``build/signoff/ransac_900/report.json`` (PASS, release run), SHA-256 4e4c7932cf54, of DEF 88ea48001682
- R1: ECO sign-off report ``build/signoff/ransac_900_eco1/report.json`` (PASS, release run), SHA-256 891ff75295d7, of DEF acc1c2fad095 from the [frozen] start 88ea48001682
- P0: base idle check log ``build/ransac_900/checks/power/power.log``, written 2026-12-26 02:02 UTC
- P1: ECO idle check log ``build/ransac_900_eco1/checks/power/power.log``, written 2026-12-26 02:29 UTC
- T: timing runs of ``scripts/eco_timing.tcl`` in OpenROAD on each level's final netlist and SPEF, with each level's hand-off SDCs, SHA-256 of the base's ransac.v 89789c5e9863, ransac.spef 19b25ec35f40, ransac_func_ss.sdc f5030c405b85, ransac_func_ff.sdc c234f371397b, ransac_shift_ss.sdc ea4673c94100, ransac_shift_ff.sdc 3b99ccfd3833 and of the ECO level's ransac.v b6610ac2512c, ransac.spef 6919044f7996, ransac_func_ss.sdc 0eb551022f68, ransac_func_ff.sdc 7bd82729b34b, ransac_shift_ss.sdc f99e1009a932, ransac_shift_ff.sdc e7115489c5cc
- C: scan chain tables ``build/ransac_900/final/ransac.scan_chains.tsv`` and ``build/ransac_900_eco1/final/ransac.scan_chains.tsv``

.. end ransac_900_eco1 comparison
