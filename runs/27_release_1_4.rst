Run 27: release 1.4
===================

Release 1.4 carries the mended sample queue (run 26) in both speed grades and their revision 1. Run 27 is its
release run. It cloned commit 23f33d3 beside the project's lock folder, linked ``build`` to a new, empty folder
under ``/var/cache`` and ran ``make -j4 signoff SIGNOFF_FLAGS=--release`` with an empty ``HOME`` at four threads a
session. It started at 18:19 UTC on 2026-12-25 and ended at 20:31 with exit status 2, in one session, with no
resume. Beside it ran file edits and reads, and after each level's own checks had finished, the power table and
breakdown of ``doc/integration.rst`` were made from its 800 MHz build (``make power-table power-breakdown``).

The four final DEFs are byte for byte those of run 26's working build: cb7e1e6c (``ransac``), d3fb7c0f
(``ransac_eco1``), 88ea4800 (``ransac_900``) and dbe93952 (``ransac_900_eco1``). Sign-off's ``rebuilt`` check found
every committed view equal to the one built at each level. Sign-off compared each level's figures with its rows of
``runs/signoff.csv`` under the release bars, and every figure lay within 2% of run 24's rows, so the rows stand.

Time
----

The grades were built side by side, each grade's ECO level after its base, and the four levels were then signed
off one after the other, each followed by its own checks, view checks and broken inputs. Times are from the files'
times in the release build, in UTC.

===================  ======================  =====================  =====================  ============
Level                Built, views included   Sign-off               Own checks, faults     Sign-off and
                                                                                           checks
===================  ======================  =====================  =====================  ============
``ransac``           18:19 to 18:51          18:51 to 19:09 (18 m)  19:09 to 19:18 (9 m)   27 m
``ransac_eco1``      after ``ransac``        19:18 to 19:35 (17 m)  19:35 to 19:43 (8 m)   25 m
``ransac_900``       18:19 to 18:51          19:43 to 20:00 (17 m)  20:00 to 20:06 (6 m)   23 m
``ransac_900_eco1``  after ``ransac_900``    20:06 to 20:23 (17 m)  20:23 to 20:31 (8 m)   25 m
===================  ======================  =====================  =====================  ============

The build of all four levels took 32 minutes, two levels at a time, and the four sign-offs with their checks 1 hour
40 minutes: 2 hours 12 minutes in all.

Sign-off
--------

=============================  ===============  ===============  ===============  ===================
Figure (sign-off, run 27)      ``ransac``       ``ransac_eco1``  ``ransac_900``   ``ransac_900_eco1``
=============================  ===============  ===============  ===============  ===================
Verdict                        PASS (30)        PASS (31)        PASS (30)        PASS (31)
Setup, func SS                 +64.9 ps         +64.9 ps         +52.4 ps         +50.3 ps
Hold, worst corner (FF)        +2.5 ps          +1.0 ps          +1.8 ps          +1.8 ps
Standard-cell area             8,415.4 um2      8,582.1 um2      8,488.0 um2      8,654.4 um2
Power, workload at TT          28.20 mW         28.26 mW         29.86 mW         29.90 mW
Clock skew / port skew         31.8 / 18.8 ps   70.9 / 51.3 ps   22.9 / 12.0 ps   72.5 / 59.1 ps
IR drop                        0.76%            0.76%            0.78%            0.78%
Mutants, all / control         29 of 30 /       29 of 30 /       29 of 30 /       29 of 30 /
                               17 of 20         17 of 20         17 of 20         17 of 20
Cells added, nets rerouted     none             1,025, 1,387     none             1,025, 1,249
=============================  ===============  ===============  ===============  ===================

Each level's ``record`` check passed (21 of 21 items) against its rows of run 24. The ECO levels' 31 passed checks
include ``frozen``: no cell of the grade's layout moved, went or changed size. The survivors among the mutants are
90, 92 and 110 at the grades (110 is the mutant that earlier draws numbered 109), and at the ECO levels 90, 92 and
99 in ``solver_bound``, besides the queue gate's enable (25 at the grades, 26 at the ECO levels); none is in
``frame_stats``.

The broken input that did not fail
-----------------------------------

The drop-in check's broken insertion moved the ``func ss`` model's latest ``clk`` insertion by 6 ps. Release 1.1's
layout sat on the record, so 6 ps left the 5 ps window, but on release 1.4's layouts the figure lies 3.2 to 3.4 ps
under the record, and 6 ps took it to within 3 ps above it::

    check dropin: pass (build/ransac/checks/dropin_faults/insertion/ransac.lef: ... 24 insertion figures within 3.5 ps of the record, allowed 5)
    fault dropin: the check did not fail
    level 800 : make signoff-grade failed

The same happened at every level, so the recipe's exit status is 1 while every sign-off, own check, view check and
drop-in check passed. The shift is now 11 ps, more than the whole window (commit b5b2fca), and with it the check
failed on the shifted model of each of the four levels of this run's build::

    == GRADE=800
    fault dropin: check dropin: FAIL (1 differences from the record)
    drop-in faults: the check failed on a moved pin and on a shifted insertion

(and the same lines at the other three levels). That broken-input step stopped the recipe's ``check-faults`` of each
level before its invariant and ``dsp_ready`` bound faults. Those were run afterwards from the same commit's RTL
(``make check-invariants-faults check-ready-bound-fault`` at each level), and every assertion failed on its broken
RTL and the bound on its broken solver.

Own checks, view checks and broken inputs
-----------------------------------------

Each ran after its level's sign-off in the release recipe, the hand-off SDC check against that sign-off's report.

=============================  ==================  ==================  ==================  ==================
Check                          ``ransac``          ``ransac_eco1``     ``ransac_900``      ``ransac_900_eco1``
=============================  ==================  ==================  ==================  ==================
idle (limit 15%)               4.6%, 0.505 mW      5.2%, 0.575 mW      5.0%, 0.618 mW      5.5%, 0.692 mW
full load                      10.902 mW           10.957 mW           12.431 mW           12.481 mW
vt (SLVT, limit 32%)           2.9%                2.8%                4.3%                4.2%
cells                          48,965              49,990              49,971              50,996
reset-x, abort, sram-access    pass                pass                pass                pass
scan                           pass                pass                pass                pass
views, models                  pass                pass                pass                pass
drop-in against the record     within 3.5 ps       within 3.5 ps       within 4.9 ps       within 4.7 ps
hand-off SDC                   pass                pass                pass                pass
frame statistics bench         (none)              pass                (none)              pass
broken inputs                  see above           see above           see above           see above
=============================  ==================  ==================  ==================  ==================

The ECO levels' comparison with their grades, made from this run's DEFs, sign-off reports and idle logs by ``make
eco-compare``, follows. At 800 MHz the level keeps the grade's slack in func within 0.5 ps, and loses 2.7 ps of
setup at shift SS and 1.5 ps of hold at shift FF. At 900 MHz it loses 2.1 ps of setup at func SS, 1.0 ps at func FF and up to 3.0 ps in shift, and keeps hold. Review finding
E5's target, no loss beyond 0.5 ps, is therefore not met at either level; the README lists it.

Revision 1 beside its grade
---------------------------

.. begin ransac_eco1 comparison

ransac_eco1 against ransac, generated by ``scripts/eco_compare.py`` for run 27. The counts are the [frozen] check's
of the ECO level's sign-off report (R1); the column beside them is the DEF comparison (D0 against D1). Fill, decap
and tap cells are left out of the cell counts. A cell is moved when its location or orientation differs, and a net
is rerouted when its routing statements differ.

=========================  =====  ================  ======
Change                     Count  DEF               Source
                                  comparison
=========================  =====  ================  ======
Cells added                1,025  1,025             R1
Cells removed              0      0                 R1
Cells resized              0      0                 R1
Cells moved                0      0                 R1
Nets rerouted              1,387  357               R1
New nets                          1,031             D0, D1
Removed nets                      0                 D0, D1
Fill, decap and tap cells         86,035 to 85,278  D0, D1
=========================  =====  ================  ======

Added cells by kind, from D1 against D0, with their area from the cell LEFs. Repair buffers are the cells with the
ECO prefix that no other kind names.

==================  =====  ==========
Added cells         Cells  Area (um2)
==================  =====  ==========
Logic               696    67.11
Read-data OR gates  16     1.40
Flip-flops          256    93.31
Clock leaf buffers  3      0.70
Scan buffers        29     2.49
Repair buffers      25     1.74
All added           1,025  166.75
==================  =====  ==========

Figures of each level's sign-off report and idle check log, and the standard-cell area and routed wire counted from
the DEFs. A figure whose source does not exist yet is marked missing.

==============================================  ========  ===========  ========  =======
Figure                                          ransac    ransac_eco1  Change    Source
==============================================  ========  ===========  ========  =======
Setup slack, func SS (ps)                       64.9      64.9         -0.0      R0 / R1
Hold slack, func SS (ps)                        15.0      15.0         +0.0      R0 / R1
Setup slack, func TT (ps)                       324.0     323.0        -1.0      R0 / R1
Hold slack, func TT (ps)                        6.9       6.9          +0.0      R0 / R1
Setup slack, func FF (ps)                       374.0     373.5        -0.4      R0 / R1
Hold slack, func FF (ps)                        2.5       2.5          +0.0      R0 / R1
Setup slack, shift SS (ps)                      4626.9    4624.2       -2.8      R0 / R1
Hold slack, shift SS (ps)                       15.0      15.0         +0.0      R0 / R1
Setup slack, shift TT (ps)                      4645.9    4644.1       -1.8      R0 / R1
Hold slack, shift TT (ps)                       6.9       6.9          +0.0      R0 / R1
Setup slack, shift FF (ps)                      4657.4    4656.2       -1.2      R0 / R1
Hold slack, shift FF (ps)                       2.5       1.0          -1.5      R0 / R1
Mean insertion of clk, func SS (ps)             245.7     246.9        +1.3      R0 / R1
Mean insertion of clk, func TT (ps)             186.1     187.0        +0.9      R0 / R1
Mean insertion of clk, func FF (ps)             152.6     153.3        +0.7      R0 / R1
Clock skew (ps)                                 31.8      70.9         +39.1     R0 / R1
Port skew (ps)                                  18.8      51.3         +32.5     R0 / R1
Block power, workload at TT (mW)                28.204    28.257       +0.053    R0 / R1
IR drop (mV)                                    5.34      5.35         +0.01     R0 / R1
IR drop (%)                                     0.763     0.764        +0.001    R0 / R1
Cell area (um2)                                 8415.36   8582.11      +166.75   R0 / R1
Routed wire (um)                                358985.5  374102.5     +15116.9  R0 / R1
Vias                                            541,589   560,695      +19,106   R0 / R1
Standard-cell area from the DEF and LEFs (um2)  8415.36   8582.11      +166.75   D0 / D1
Routed wire from the DEF (um)                   358985.5  374102.5     +15116.9  D0 / D1
Standard cells, full load at TT (mW)            10.902    10.957       +0.055    P0 / P1
Standard cells, idle at TT (mW)                 0.505     0.575        +0.070    P0 / P1
==============================================  ========  ===========  ========  =======

Worst slack in ps of each level, and of the worst path through the ECO's cells (their outputs, or from or to the new
registers), from T.

=====  ======  =====  ======  ===========  ======  ===========
Mode   Corner  Check  ransac  ransac_eco1  Change  Through ECO
=====  ======  =====  ======  ===========  ======  ===========
func   SS      setup  64.9    64.9         +0.0    151.0
func   SS      hold   15.0    15.0         +0.0    27.5
func   FF      setup  374.0   373.5        -0.5    662.1
func   FF      hold   2.5     2.5          +0.0    7.6
shift  SS      setup  4626.9  4624.2       -2.7    5541.4
shift  SS      hold   15.0    15.0         +0.0    27.5
shift  FF      setup  4657.4  4656.2       -1.2    5745.6
shift  FF      hold   2.5     1.0          -1.5    7.6
=====  ======  =====  ======  ===========  ======  ===========

==============  ==========  ==============================================================  =============================================================
Worst ECO path  Slack (ps)  Start                                                           End
==============  ==========  ==============================================================  =============================================================
func SS setup   151.0       ``u_config.u_frame_stats.candidates[0]$_SDFFE_PP0P_/QN``        ``u_config.u_frame_stats.candidates[8]$_SDFFE_PP0P_/D``
func FF hold    7.6         ``u_config.u_frame_stats.waiting_candidates[37]$_DFFE_PP_/QN``  ``u_config.u_frame_stats.waiting_candidates[9]$_DFFE_PP_/SI``
shift SS setup  5541.4      ``scan_en``                                                     ``eco1_frame_stats_clockgate_1/SE``
shift FF hold   7.6         ``u_config.u_frame_stats.waiting_candidates[37]$_DFFE_PP_/QN``  ``u_config.u_frame_stats.waiting_candidates[9]$_DFFE_PP_/SI``
==============  ==========  ==============================================================  =============================================================

Clock arrival at the register clock pins in ps, with the number of pins, from T in mode func. Port skew is the
farthest port register from the mean of all registers.

============  ======  ==============  ===================================  ===================================
Clock         Corner  Sinks           ransac                               ransac_eco1
============  ======  ==============  ===================================  ===================================
``clk``       SS      registers       241.0 to 279.5, mean 264.7 (11,659)  241.1 to 323.3, mean 266.1 (11,915)
``clk``       SS      new registers   none                                 272.5 to 323.3, mean 312.4 (256)
``clk``       SS      port registers  247.7 to 273.0, mean 263.8 (242)     247.8 to 273.0, mean 263.8 (242)
``clk``       SS      port skew       17.0                                 18.3
``ring_clk``  SS      registers       86.2 to 91.1, mean 89.7 (164)        86.9 to 91.3, mean 89.9 (164)
``ring_clk``  SS      port registers  89.8 to 91.1, mean 90.5 (125)        89.9 to 91.3, mean 90.6 (125)
``ring_clk``  SS      port skew       1.4                                  1.4
``clk``       FF      registers       147.3 to 175.1, mean 163.9 (11,659)  147.4 to 197.5, mean 164.7 (11,915)
``clk``       FF      new registers   none                                 169.2 to 197.5, mean 189.5 (256)
``clk``       FF      port registers  150.2 to 170.8, mean 165.1 (242)     150.3 to 170.8, mean 165.1 (242)
``clk``       FF      port skew       13.7                                 14.3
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
- D1: ECO DEF ``build/ransac_eco1/final/ransac.def``, SHA-256 d3fb7c0f7382
- R0: base sign-off report ``build/signoff/ransac/report.json`` (PASS, release run), SHA-256 250fbfc48bbf, of DEF cb7e1e6cf5bf
- R1: ECO sign-off report ``build/signoff/ransac_eco1/report.json`` (PASS, release run), SHA-256 cd3873ae60d3, of DEF d3fb7c0f7382 from the [frozen] start cb7e1e6cf5bf
- P0: base idle check log ``build/ransac/checks/power/power.log``, written 2026-12-25 19:15 UTC
- P1: ECO idle check log ``build/ransac_eco1/checks/power/power.log``, written 2026-12-25 19:40 UTC
- T: timing runs of ``scripts/eco_timing.tcl`` in OpenROAD on each level's final netlist and SPEF, with each level's hand-off SDCs, SHA-256 of the base's ransac.v 859fdfeaadaa, ransac.spef d0366c3b2d19, ransac_func_ss.sdc d3d14457b3c6, ransac_func_ff.sdc 3e905531a102, ransac_shift_ss.sdc 80c73da93452, ransac_shift_ff.sdc 0cf26b60fd4d and of the ECO level's ransac.v ab06ec504980, ransac.spef e17a0aa27657, ransac_func_ss.sdc ed507ad772fa, ransac_func_ff.sdc 7215f1dcff34, ransac_shift_ss.sdc 14a957bad7f4, ransac_shift_ff.sdc 278ca7cef821
- C: scan chain tables ``build/ransac/final/ransac.scan_chains.tsv`` and ``build/ransac_eco1/final/ransac.scan_chains.tsv``

.. end ransac_eco1 comparison

.. begin ransac_900_eco1 comparison

ransac_900_eco1 against ransac_900, generated by ``scripts/eco_compare.py`` for run 27. The counts are the [frozen]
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
Nets rerouted              1,249  219               R1
New nets                          1,031             D0, D1
Removed nets                      0                 D0, D1
Fill, decap and tap cells         86,465 to 85,751  D0, D1
=========================  =====  ================  ======

Added cells by kind, from D1 against D0, with their area from the cell LEFs. Repair buffers are the cells with the
ECO prefix that no other kind names.

==================  =====  ==========
Added cells         Cells  Area (um2)
==================  =====  ==========
Logic               697    67.17
Read-data OR gates  16     1.40
Flip-flops          256    93.31
Clock leaf buffers  3      0.52
Scan buffers        29     2.39
Repair buffers      24     1.62
All added           1,025  166.42
==================  =====  ==========

Figures of each level's sign-off report and idle check log, and the standard-cell area and routed wire counted from
the DEFs. A figure whose source does not exist yet is marked missing.

==============================================  ==========  ===============  ========  =======
Figure                                          ransac_900  ransac_900_eco1  Change    Source
==============================================  ==========  ===============  ========  =======
Setup slack, func SS (ps)                       52.4        50.3             -2.0      R0 / R1
Hold slack, func SS (ps)                        12.0        12.7             +0.7      R0 / R1
Setup slack, func TT (ps)                       202.4       201.3            -1.1      R0 / R1
Hold slack, func TT (ps)                        5.8         6.2              +0.5      R0 / R1
Setup slack, func FF (ps)                       244.0       243.0            -0.9      R0 / R1
Hold slack, func FF (ps)                        1.8         1.8              -0.0      R0 / R1
Setup slack, shift SS (ps)                      4629.1      4626.1           -3.0      R0 / R1
Hold slack, shift SS (ps)                       12.0        12.7             +0.7      R0 / R1
Setup slack, shift TT (ps)                      4647.1      4645.1           -2.0      R0 / R1
Hold slack, shift TT (ps)                       5.8         6.2              +0.5      R0 / R1
Setup slack, shift FF (ps)                      4658.3      4656.8           -1.4      R0 / R1
Hold slack, shift FF (ps)                       1.8         1.8              -0.0      R0 / R1
Mean insertion of clk, func SS (ps)             247.5       249.0            +1.5      R0 / R1
Mean insertion of clk, func TT (ps)             187.5       188.6            +1.1      R0 / R1
Mean insertion of clk, func FF (ps)             153.6       154.5            +0.9      R0 / R1
Clock skew (ps)                                 22.9        72.5             +49.6     R0 / R1
Port skew (ps)                                  12.0        59.1             +47.1     R0 / R1
Block power, workload at TT (mW)                29.858      29.903           +0.045    R0 / R1
IR drop (mV)                                    5.46        5.45             -0.00     R0 / R1
IR drop (%)                                     0.779       0.779            -0.000    R0 / R1
Cell area (um2)                                 8488.01     8654.43          +166.42   R0 / R1
Routed wire (um)                                361829.5    376031.3         +14201.8  R0 / R1
Vias                                            549,708     567,923          +18,215   R0 / R1
Standard-cell area from the DEF and LEFs (um2)  8488.01     8654.43          +166.42   D0 / D1
Routed wire from the DEF (um)                   361829.5    376031.3         +14201.8  D0 / D1
Standard cells, full load at TT (mW)            12.431      12.481           +0.050    P0 / P1
Standard cells, idle at TT (mW)                 0.618       0.692            +0.074    P0 / P1
==============================================  ==========  ===============  ========  =======

Worst slack in ps of each level, and of the worst path through the ECO's cells (their outputs, or from or to the new
registers), from T.

=====  ======  =====  ==========  ===============  ======  ===========
Mode   Corner  Check  ransac_900  ransac_900_eco1  Change  Through ECO
=====  ======  =====  ==========  ===============  ======  ===========
func   SS      setup  52.4        50.3             -2.1    85.4
func   SS      hold   12.0        12.7             +0.7    29.0
func   FF      setup  244.0       243.0            -1.0    561.3
func   FF      hold   1.8         1.8              +0.0    9.9
shift  SS      setup  4629.1      4626.1           -3.0    5601.1
shift  SS      hold   12.0        12.7             +0.7    29.0
shift  FF      setup  4658.3      4656.8           -1.5    5767.7
shift  FF      hold   1.8         1.8              +0.0    9.9
=====  ======  =====  ==========  ===============  ======  ===========

==============  ==========  =============================================================  ===========================================================
Worst ECO path  Slack (ps)  Start                                                          End
==============  ==========  =============================================================  ===========================================================
func SS setup   85.4        ``u_config.u_frame_stats.waiting_candidates[0]$_DFFE_PP_/QN``  ``u_config.u_frame_stats.candidates[6]$_SDFFE_PP0P_/D``
func FF hold    9.9         ``u_config.u_frame_stats.waiting_aborted[53]$_DFFE_PP_/QN``    ``u_config.u_frame_stats.waiting_aborted[11]$_DFFE_PP_/SI``
shift SS setup  5601.1      ``scan_en``                                                    ``eco1_frame_stats_clockgate_9/SE``
shift FF hold   9.9         ``u_config.u_frame_stats.waiting_aborted[53]$_DFFE_PP_/QN``    ``u_config.u_frame_stats.waiting_aborted[11]$_DFFE_PP_/SI``
==============  ==========  =============================================================  ===========================================================

Clock arrival at the register clock pins in ps, with the number of pins, from T in mode func. Port skew is the
farthest port register from the mean of all registers.

============  ======  ==============  ===================================  ===================================
Clock         Corner  Sinks           ransac_900                           ransac_900_eco1
============  ======  ==============  ===================================  ===================================
``clk``       SS      registers       253.8 to 277.3, mean 266.9 (11,659)  254.1 to 334.7, mean 268.5 (11,915)
``clk``       SS      new registers   none                                 289.2 to 334.7, mean 326.9 (256)
``clk``       SS      port registers  260.7 to 271.1, mean 266.0 (243)     261.0 to 271.4, mean 266.3 (243)
``clk``       SS      port skew       6.1                                  7.5
``ring_clk``  SS      registers       85.5 to 92.4, mean 90.1 (164)        86.3 to 92.7, mean 90.3 (164)
``ring_clk``  SS      port registers  89.1 to 92.4, mean 91.1 (126)        89.3 to 92.7, mean 91.3 (126)
``ring_clk``  SS      port skew       2.4                                  2.3
``clk``       FF      registers       153.8 to 173.1, mean 165.2 (11,659)  154.0 to 202.1, mean 166.1 (11,915)
``clk``       FF      new registers   none                                 179.0 to 202.1, mean 198.1 (256)
``clk``       FF      port registers  160.8 to 166.7, mean 163.8 (243)     160.9 to 166.9, mean 164.0 (243)
``clk``       FF      port skew       4.4                                  5.2
``ring_clk``  FF      registers       51.3 to 55.4, mean 53.7 (164)        51.7 to 55.5, mean 53.9 (164)
``ring_clk``  FF      port registers  52.9 to 55.4, mean 54.3 (126)        53.0 to 55.5, mean 54.4 (126)
``ring_clk``  FF      port skew       1.6                                  1.6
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
- D1: ECO DEF ``build/ransac_900_eco1/final/ransac.def``, SHA-256 dbe93952870c
- R0: base sign-off report ``build/signoff/ransac_900/report.json`` (PASS, release run), SHA-256 119fd224c479, of DEF 88ea48001682
- R1: ECO sign-off report ``build/signoff/ransac_900_eco1/report.json`` (PASS, release run), SHA-256 e6e616af74eb, of DEF dbe93952870c from the [frozen] start 88ea48001682
- P0: base idle check log ``build/ransac_900/checks/power/power.log``, written 2026-12-25 20:04 UTC
- P1: ECO idle check log ``build/ransac_900_eco1/checks/power/power.log``, written 2026-12-25 20:28 UTC
- T: timing runs of ``scripts/eco_timing.tcl`` in OpenROAD on each level's final netlist and SPEF, with each level's hand-off SDCs, SHA-256 of the base's ransac.v 89789c5e9863, ransac.spef c66c70ed47ac, ransac_func_ss.sdc f5030c405b85, ransac_func_ff.sdc c234f371397b, ransac_shift_ss.sdc ea4673c94100, ransac_shift_ff.sdc 3b99ccfd3833 and of the ECO level's ransac.v 8ceb29ecf8e2, ransac.spef fff6b8ece588, ransac_func_ss.sdc 2985db368511, ransac_func_ff.sdc 619ae1cc3ffb, ransac_shift_ss.sdc 5aefd4c4ef3f, ransac_shift_ff.sdc 8ee1fb2366ad
- C: scan chain tables ``build/ransac_900/final/ransac.scan_chains.tsv`` and ``build/ransac_900_eco1/final/ransac.scan_chains.tsv``

.. end ransac_900_eco1 comparison
