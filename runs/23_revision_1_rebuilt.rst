Run 23: revision 1 rebuilt on its review findings
=================================================

A review of revision 1 as it landed after run 22 found six faults, E5 to E10 in ``doc/design_review.rst``, and the
frame statistics needed a design that counts every order its inputs allow (E7). Run 23 rebuilt both ECO levels from
the grades' unchanged routed layouts (final DEFs 90a8be5c and ccec4d9d) with ``make GRADE=800 ECO=eco1`` and ``make
GRADE=900 ECO=eco1``, and signed each off alone with ``signoff run signoff/ransac_eco1.toml --record`` and
``signoff/ransac_900_eco1.toml --record`` in the working build, one after the other. The layouts come from the flow,
patches and ECO script of commit ee1da76. This is not the release run of release 1.3 (see What was not run).

What changed
------------

- ``frame_stats`` keeps a sample's counts under its retire slot until it retires, and then in a queue of
  retirements waiting for their count, so it counts every order that the retire queue (eight slots) and the
  terminator's pending count (15) allow (E7). It grew from 86 to 256 registers.
- The ECO's synthesis maps ``frame_stats`` with the grades' clock gating (E6). Its 25 inferred gates go in as ECO
  cells with their test enable on the scan enable, two of them with a copy each for 32 registers, on three leaf
  buffers of the branch driver's cell beside the leaf of ``u_config.captured``.
- The repair step holds the paths through the ECO's cells to the grade's margins on the extraction, 3 ps inside and
  10 ps at the ports, and repairs in up to three rounds (E5). Its buffers are listed in
  ``layout/eco_repair_buffers.tsv``.
- ``scripts/eco_compare.py`` reads the level's own DEF from the sign-off configuration that its report names, stops
  on a report of another level, DEF or base, and names every source by its path in the checkout (E8).

Trials and fixes
----------------

Each trial ran the edit and repair steps of the ECO on a grade's routed database and was judged on the flow's
extraction. The grade's own worst hold on that extraction is 2.85 ps at 800 MHz and 2.11 ps at 900 MHz.

=========================================================  =========  ================  =============  ============
Clock gates of the first frame_stats (86 registers)        Grade      Worst hold, all   Gated regs     Hold buffers
=========================================================  =========  ================  =============  ============
Gates on the branch itself                                 800 MHz    -3.85 ps          not measured   0
Gate buffer on the net that feeds the branch's driver      800 MHz    2.49 ps           +29 ps at SS   9
Gate buffer on the net that feeds the branch's driver      900 MHz    1.21 ps           not measured   8
=========================================================  =========  ================  =============  ============

- Gates on the branch loaded it so that ``u_config.u_req_sync.meta`` was clocked later and a grade path into it
  missed hold by 3.85 ps at FF. A buffer one level up, on a net with a single load at 900 MHz, cost that grade
  0.9 ps. The gates now hang on leaf buffers beside the anchor's leaf, where the branch's wire grows least.
- With the 256-register ``frame_stats``, leaf buffers of the anchor's cell (BUFx4) with 24 gates each clocked the
  gated registers 91 ps after the block's mean at SS and took 68 hold buffers. Five BUFx4 leaves of 7 gates took 39,
  and three leaves of the branch driver's cell (BUFx12 at 800 MHz) of 11 gates took 28, with the worst hold over all
  paths at 2.80 ps. The last is the flow's rule now.
- The first signed-off attempt at 800 MHz failed sign-off's crossings check: 32 registers behind the two gate
  copies took no clock, because the copies' clock pins were left open. The ECO script now connects them, and stops
  when an input of an ECO cell has no net. That guard failed as it should on a copy of the script without the fix.

Results
-------

=======================================  ==================  ==================  ==================  ==================
Figure                                   ransac_eco1 run 22  ransac_eco1 run 23  900 eco1 run 22     900 eco1 run 23
=======================================  ==================  ==================  ==================  ==================
Sign-off verdict                         PASS (30)           PASS (30)           PASS (30)           PASS (30)
Final DEF                                6077ec0e            3ff18d46            36cbcc26            f7837d7f
Setup at SS / hold at FF                 +62.7 / +2.2 ps     +62.7 / +2.2 ps     +51.7 / +1.2 ps     +51.8 / +2.0 ps
Cells added, moved, removed, resized     471, 0, 0, 0        1,026, 0, 0, 0      468, 0, 0, 0        1,025, 0, 0, 0
Nets rerouted                            620                 1,223               606                 1,351
Standard-cell area                       8,533.9 um2         8,633.7 um2         8,521.8 um2         8,622.0 um2
Total power at TT                        28.46 mW            28.41 mW            29.85 mW            29.79 mW
Full-load standard-cell power            11.158 mW           11.110 mW           12.425 mW           12.370 mW
Idle standard-cell power                 6.1%                5.7% (0.636 mW)     5.9% (0.730 mW)     5.4% (0.671 mW)
Scan chains                              1,487 to 1,488      1,508 to 1,509      1,487 to 1,488      1,508 to 1,509
Clock insertion against the record       within 1.6 ps       within 1.8 ps       within 3.4 ps       within 3.1 ps
Hand-off SDC against sign-off            not run             within 1 ps         1.07 ps (fail)      within 1 ps
=======================================  ==================  ==================  ==================  ==================

The grades' own figures stay release 1.2's: setup +62.7 and +51.8 ps, hold +2.2 and +2.0 ps, 8,467 and 8,455 um2
of standard cells, idle 5.1% (0.566 mW) and 4.8% (0.594 mW) of full load.

With the clock gates, idle standard-cell power of revision 1 at 800 MHz fell from 6.1% to 5.7% of full load
against run 22's ungated registers, although the new registers are three times as many. It stays above the grade's
5.1%, because the ECO's clock leaves and the gates' own clock pins still run every cycle.

The gated registers are clocked a gate later than the branch's own: at 800 MHz and SS from 282 to 333 ps, mean
320 ps, against 269 ps for all registers (the comparison below). The block's clock skew rises from 37 to 74 ps and
the shift port skew, where every scan register counts, to 59 ps against sign-off's 500 ps. The func port skew is
17.9 ps of 62.5, and the drop-in check holds the insertion within 1.8 ps of the record.

Hold repair
-----------

The repair step of run 23 measured the ECO's own paths with the grade's margins and ran one round at each grade.

=======  ===================================  ===================================  =======  ================
Grade    ECO hold before                      ECO hold after                       Buffers  Worst hold, all
=======  ===================================  ===================================  =======  ================
800 MHz  -26.7 ps (``scan_en`` to an SE pin)  +5.4 ps                              30       2.79 ps (2.85)
900 MHz  -24.5 ps (a scan stitch to SI)       +7.5 ps                              28       2.11 ps (2.11)
=======  ===================================  ===================================  =======  ================

The last column is the flow's worst hold over all paths, with the grade's own in brackets. The buffers are
hold-delay cells (HB1 to HB3) at the new registers' scan inputs and scan enables and on the scan enable's leaf
buffers. The gated registers are clocked a gate later than the branch's own registers, so the scan stitches into
them from the grade's registers need the delay.

.. begin ransac_eco1 comparison

ransac_eco1 against ransac, generated by ``scripts/eco_compare.py`` for run 23. The counts are the [frozen] check's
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
- R0: base sign-off report ``build/signoff/ransac/report.json`` (PASS, release run), SHA-256 f68f5ce50187, of DEF 90a8be5cfccf
- R1: ECO sign-off report ``build/signoff/ransac_eco1/report.json`` (PASS), SHA-256 77955dd19b44, of DEF 3ff18d46112a from the [frozen] start 90a8be5cfccf
- P0: base idle check log ``build/ransac/checks/power/power.log``, written 2026-12-24 00:10 UTC
- P1: ECO idle check log ``build/ransac_eco1/checks/power/power.log``, written 2026-12-25 01:56 UTC
- T: timing runs of ``scripts/eco_timing.tcl`` in OpenROAD on each level's final netlist and SPEF, with each level's hand-off SDCs, SHA-256 of the base's ransac.v 665a3463d08e, ransac.spef f8457472a703, ransac_func.sdc 167f6d74cef2, ransac_shift.sdc 77bab90d3073 and of the ECO level's ransac.v 309fc8919aaa, ransac.spef 254473b6a367, ransac_func.sdc 09fb81814003, ransac_shift.sdc d45c41e09179
- C: scan chain tables ``build/ransac/final/ransac.scan_chains.tsv`` and ``build/ransac_eco1/final/ransac.scan_chains.tsv``

.. end ransac_eco1 comparison

.. begin ransac_900_eco1 comparison

ransac_900_eco1 against ransac_900, generated by ``scripts/eco_compare.py`` for run 23. The counts are the [frozen]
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
- R0: base sign-off report ``build/signoff/ransac_900/report.json`` (PASS, release run), SHA-256 7f9143f2d5ee, of DEF ccec4d9d05d9
- R1: ECO sign-off report ``build/signoff/ransac_900_eco1/report.json`` (PASS), SHA-256 94da16f4c31d, of DEF f7837d7f46ef from the [frozen] start ccec4d9d05d9
- P0: base idle check log ``build/ransac_900/checks/power/power.log``, written 2026-12-24 06:50 UTC
- P1: ECO idle check log ``build/ransac_900_eco1/checks/power/power.log``, written 2026-12-25 02:17 UTC
- T: timing runs of ``scripts/eco_timing.tcl`` in OpenROAD on each level's final netlist and SPEF, with each level's hand-off SDCs, SHA-256 of the base's ransac.v 3302db581b20, ransac.spef d52062bd3db1, ransac_func.sdc bc975697d36e, ransac_shift.sdc 9a1432fcb475 and of the ECO level's ransac.v 62f6bafc513d, ransac.spef e75ffb220b25, ransac_func.sdc 66293ea19650, ransac_shift.sdc 119bb137e18f
- C: scan chain tables ``build/ransac_900/final/ransac.scan_chains.tsv`` and ``build/ransac_900_eco1/final/ransac.scan_chains.tsv``

.. end ransac_900_eco1 comparison

Own checks and broken inputs
----------------------------

Every own check ran on each ECO level after its passing sign-off (E10), and every check's broken input after that.

=============================  ===================================  ===================================
Check                          ransac_eco1                          ransac_900_eco1
=============================  ===================================  ===================================
idle, full load                5.7% of full load, 11.110 mW         5.4% of full load, 12.370 mW
vt, cells                      1.1% SLVT, 50,955 cells              4.8% SLVT, 50,691 cells
reset-x, scan, abort, SRAM     pass                                 pass
views, models, drop-in         pass, 1.8 ps from the record         pass, 3.1 ps from the record
hand-off SDC                   pass, 8 worst slacks within 1 ps     pass, 8 worst slacks within 1 ps
frame statistics unit bench    pass (seed 1)                        pass (seed 1, same RTL)
broken inputs                  every check failed on its input      every check failed on its input
=============================  ===================================  ===================================

Sign-off's mutants caught 29 of 30 and 16 of 20 on both levels. The survivors are the base's 90, 92 and 109, the
queue gate enable (26) and 99 in ``solver_bound``, none in ``frame_stats``.

Against the grades' release 1.2 sign-off, hold is no worse at any mode and corner, and setup at SS in func is
unchanged at both grades. Setup elsewhere lost up to 3.1 ps at 800 MHz (shift SS, 4,622.9 ps of slack) and 1.6 ps
at 900 MHz (func FF, 241.8 ps), so the review's 0.5 ps target for every mode and corner is met for hold only.

What was not run
----------------

- The release run of release 1.3, ``make signoff SIGNOFF_FLAGS=--release`` over the four levels on a clean checkout
  beside the lock with an empty build folder, was not started. Its first end-to-end run is still open.
- The hand-off SDC's single reference pin a clock can miss sign-off's per-corner pick by more than 1 ps (E9). The
  fix, a hand-off SDC for each mode and corner, was not made.
- The two comparison blocks above come from run 23's working build. The release run is to write them again.
- CI was timed on this machine with nothing else running: 1,203 s before its cut and 940 s after it (clean clone of
  commit 6d9672d, empty HOME, 29 passed). CI's own machine was not timed.
- The hold repair was judged at sign-off against the grades' release 1.2 reports: hold is no worse anywhere, but
  setup away from func SS lost up to 3.1 ps, beyond the review's 0.5 ps (Own checks and broken inputs).
