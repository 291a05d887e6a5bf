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
