Runs
====

Each row is one run of the flow or of sign-off. Slacks are at SS for setup and at the worst corner for hold, in ps.
Area is standard-cell area in um2 without the macros. A run that decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 01 trial, 8 lanes
     - working tree before LANES was set
     - route
     - +21.5 (place), +91.8 (route)
     - 0
     - +6.7 (route)
     - not recorded
     - 0
     - 10,037 (route, taps included)
     - ``01_lane_count.rst``
   * - 02 first pass, 6 lanes
     - RTL of 417aee1, flow of 77adff5
     - route and final views
     - +54.1 (place), +65.5 (tree), +72.8 (route)
     - 0
     - +6.3 (route)
     - not recorded
     - 0
     - 8,975 (route, taps included)
     - ``02_first_pass.rst``
   * - 03 first sign-off
     - layout of run 02
     - whole sign-off
     - +87.6
     - 0
     - +6.0
     - 0
     - 446
     - 8,893
     - ``03_first_signoff.rst``
   * - 04 grid with M7 straps
     - working tree on 5242575: M7 straps, route database written before extraction
     - final views, quick sign-off with drc
     - +87.7
     - 0
     - +5.2
     - 1 GCell, one track
     - 54
     - 8,894
     - ``04_grid_and_gds.rst``
   * - 05 SRAM clock pins off during the tree
     - run 04 with the SRAM clock pins reconnected after the tree
     - final views
     - +76.1 (route)
     - 0
     - +4.1 (route)
     - not recorded
     - not run
     - 9,002 (route, taps included)
     - ``05_clock_tree.rst``
   * - 06 slew margin, SRAM boundaries in the GDS
     - run 04 with the slew margin at routing, GDS merged with SRAM boundaries only
     - final views, quick sign-off with drc and lvs
     - +87.9
     - 0
     - +5.1
     - not recorded
     - 0
     - 8,895
     - ``04_grid_and_gds.rst``
   * - 07 ECO round
     - routed layout of run 04, ``flow/eco.tcl`` of run 06
     - ECO
     - +70.8 (ECO)
     - 0
     - +5.5 (ECO)
     - not recorded
     - 0 router violations
     - not recorded
     - ``06_flow_stages.rst``
   * - 08 clock gate test enables on scan_en
     - run 06 with the test enables of the inferred clock gates moved to ``scan_en`` in the scan swap
     - final views, quick sign-off with drc (second window seed) and lvs, then power and ir
     - +93.6
     - 0
     - +5.9
     - 1 GCell, one track
     - 0
     - 8,835
     - ``04_grid_and_gds.rst``
   * - 09 frozen RTL
     - a4fc359, RTL of 241c7e3, empty build folder
     - whole sign-off and own checks
     - +93.6
     - 0
     - +5.9
     - 0
     - 0
     - 8,835
     - ``09_frozen_signoff.rst``
   * - 10 release
     - clean checkout of 063df88, ``make signoff``
     - GDS, whole sign-off and own checks
     - +93.6
     - 0
     - +5.9
     - 0
     - 0
     - 8,835
     - ``10_release.rst``
   * - 11 release beside the lock
     - clean checkout of 5726883, ``make signoff``
     - GDS, whole sign-off with the lock, own checks
     - +93.6
     - 0
     - +5.9
     - 0
     - 0
     - 8,835
     - ``11_release_beside_lock.rst``
   * - 12 hold buffers by cause
     - RTL of 241c7e3, scan regrouping and one hold repair, eight threads (``build/t1``)
     - final, sign-off's slack, clocks, electrical and parasitics
     - +74.7
     - 0
     - +5.1
     - 0
     - not run
     - 8,746
     - ``12_hold_buffers.rst``
   * - 13 placement by unit
     - placed and final layouts of run 14; region trials on the same netlist
     - placement (trials), unit map of run 14
     - +48.0 (place)
     - 0
     - not run
     - 0
     - not run
     - not recorded
     - ``13_placement_by_unit.rst``
   * - 14 queue RAM clock gate
     - RTL of a3d4a89, flow of runs 12 and 13, four threads (``build/t3``)
     - GDS, whole sign-off, own checks
     - +70.8
     - 0
     - +5.8
     - 0
     - 0
     - 8,755
     - ``14_queue_gate_signoff.rst``
   * - 15 hand-off views checked
     - flow of run 14 with 10 ps port hold margin and sign-off's extraction for the SPEF
     - GDS, views, whole sign-off, own and view checks
     - +70.9
     - 0
     - +5.6
     - 0
     - 0
     - 8,758
     - ``15_handoff_views.rst``
   * - 16 root buffers at the clock pins
     - flow of 3313448 from run 15's placement; hand-off SDC of 72f668f
     - GDS, views, whole sign-off (drc and lvs rerun), own and view checks
     - +75.4
     - 0
     - +2.9
     - 0
     - 0
     - 8,758
     - ``16_clock_entry.rst``
   * - 17 release 1.0
     - clean checkout of 5ec1649 beside the lock, ``make signoff SIGNOFF_FLAGS=--release``
     - GDS, views, whole sign-off with the release bars, own, view and fault checks
     - +75.4
     - 0
     - +2.9
     - 0
     - 0
     - 8,758
     - ``17_release_1_0.rst``
   * - 18 invariant assertions
     - RTL of 8e547e2 with the netlists of run 16, sign-off ``--only``
     - design, bench, coverage, mutants, equiv, rtl and gatesim
     - +75.4 (layout of run 17)
     - 0
     - +2.9 (layout of run 17)
     - 0
     - 0
     - 8,758
     - ``18_invariant_assertions.rst``
   * - 19 release 1.0.1
     - clean clone of 3146c9d beside the lock, ``make signoff SIGNOFF_FLAGS=--release``
     - final, views, sign-off, own checks and faults
     - +75.4
     - 0
     - +2.9
     - 0
     - 0
     - 8,758
     - ``19_release_1_0_1.rst``
   * - 20 release 1.1
     - clean clone of cb784e1 beside the lock, ``make signoff SIGNOFF_FLAGS=--release``
     - final, views, sign-off, own checks and faults
     - +62.7
     - 0
     - +2.2
     - 0
     - 0
     - 8,467
     - ``20_release_1_1.rst``
   * - 21 release 1.2, 900 MHz grade
     - clean clone of 20c6f0b beside the lock, ``make signoff SIGNOFF_FLAGS=--release``
     - final, views, sign-off, own checks and faults, both grades
     - +51.8 (800 MHz: +62.7)
     - 0
     - +2.0 (800 MHz: +2.2)
     - 0
     - 0
     - 8,455 (800 MHz: 8,467)
     - ``21_release_1_2.rst``
   * - 22 revision 1
     - ``make GRADE=800 ECO=eco1`` and ``GRADE=900``, working build; sign-off with ``--record``
     - final, views, sign-off of both ECO levels (pass), own checks
     - +51.7 (800 MHz: +62.7)
     - 0
     - +1.2 (800 MHz: +2.2)
     - 0
     - 0
     - 8,522 (800 MHz: 8,534)
     - ``22_revision_1.rst``
   * - 23 revision 1 rebuilt
     - ``make GRADE=800 ECO=eco1`` and ``GRADE=900``, working build, commit ee1da76; sign-off with ``--record``
     - final, views, sign-off of both ECO levels (pass), own checks and broken inputs
     - +51.8 (800 MHz: +62.7)
     - 0
     - +2.0 (800 MHz: +2.2)
     - 0
     - 0
     - 8,622 (800 MHz: 8,634)
     - ``23_revision_1_rebuilt.rst``
   * - 24 release 1.3
     - ``make -j4 signoff SIGNOFF_FLAGS=--release``, clean checkout of 931466b, empty build folder
     - synthesis to views and sign-off of all four levels (pass), own checks and broken inputs
     - +51.8 (800 MHz: +62.7)
     - 0
     - +2.0 (800 MHz: +2.2)
     - 0
     - 0
     - 8,622 (800 MHz: 8,634); grades 8,455 and 8,467
     - ``24_release_1_3.rst``
   * - 25 hand-off SDC for each mode and corner
     - copy of run 24's build, checkout of 7c27d6b; ``make views`` and the view checks on all four levels
     - views and view checks (pass), sign-off ``rebuilt`` and ``lock`` (pass)
     - +51.8 (800 MHz: +62.7), layouts of run 24
     - 0
     - +2.0 (800 MHz: +2.2)
     - 0
     - 0
     - as run 24
     - ``25_handoff_sdc_per_corner.rst``
   * - 26 sample queue mend, all levels rebuilt
     - working build, commits eb70462 to 23f33d3, the first build in a clean clone of eb70462
     - views of all four levels, drop-in checks (pass), sign-off slack and clocks of both grades (pass)
     - +64.9 (900 MHz: +52.4)
     - 0
     - +2.5 (900 MHz: +1.8)
     - 0
     - 0
     - as run 27
     - ``26_sample_queue_mend.rst``
   * - 27 release 1.4
     - ``make -j4 signoff SIGNOFF_FLAGS=--release``, clean checkout of 23f33d3, empty build folder
     - synthesis to views and sign-off of all four levels (pass), own checks (pass); broken drop-in insertion did
       not fail (exit status 2), failed once its shift was mended
     - +64.9 (900 MHz: +52.4; revision 1: +64.9 and +50.3)
     - 0
     - +2.5 (900 MHz: +1.8; revision 1: +1.0 and +1.8)
     - 0
     - 0
     - 8,415 (900 MHz: 8,488; revision 1: 8,582 and 8,654)
     - ``27_release_1_4.rst``
   * - 28 revision 1 clock tap
     - working build, commit c2903f4 (the grades' layouts of run 27)
     - both revision 1 levels: the ECO with two clock trials, views, sign-off with ``--record`` (pass), own checks
       and broken inputs (pass)
     - +64.9 and +50.9 (revision 1 at 800 and 900 MHz)
     - 0
     - +2.5 and +1.8
     - 0
     - 0
     - 8,582 and 8,654
     - ``28_eco_clock_tap.rst``
   * - 29 release 1.5
     - ``make -j4 signoff SIGNOFF_FLAGS=--release``, clean checkout of c2903f4, empty build folder
     - synthesis to views and sign-off of all four levels (pass), own checks (pass), every broken input failed
       (exit status 0)
     - +64.9 (900 MHz: +52.4; revision 1: +64.9 and +50.9)
     - 0
     - +2.5 (900 MHz: +1.8; revision 1: +2.5 and +1.8)
     - 0
     - 0
     - 8,415 (900 MHz: 8,488; revision 1: 8,582 and 8,654)
     - ``29_release_1_5.rst``
