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
     - +18 (place)
     - 0
     - not recorded
     - not recorded
     - 0
     - not recorded
     - ``01_lane_count.rst``
   * - 02 first pass, 6 lanes
     - RTL of 417aee1, flow of 77adff5
     - route and final views
     - +54.1 (place), +65.5 (tree), +72.8 (route)
     - 0
     - +6.3 (route)
     - not recorded
     - 0
     - 8,975 (route)
     - ``01_lane_count.rst``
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
