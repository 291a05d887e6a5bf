First whole sign-off
====================

Run 03 is the first whole sign-off run, on the layout of run 02 (six lanes, RTL of 417aee1). It took about
13 minutes at eight cores.

Timing, layout and equivalence passed at the first try:

======================  ======================================================
Check                   Figure
======================  ======================================================
slack                   setup +87.6 ps at SS, hold +6.0 ps at FF (``func`` and ``shift``)
clocks                  latency 244 ps at SS, skew 23 ps, clock-pin slew 23 ps
placement               53,903 standard cells in run 02's final DEF (fill, decap and tap cells
                        aside), 49.7% utilization of a 204.0 x 127.4 um core
routing, lvs, macros    no router violation, no open or short, SRAMs on the grid
rtl, equiv              final netlist equal to the RTL and to the synthesized netlist
======================  ======================================================

The verdict line::

    SIGNOFF FAIL ransac (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim, structure, crossings, power, ir, drc, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier whole run on the same layout, with an older bench, gave the same figures and the same failures. It has
no record of its own.

These failed:

- bench, coverage, mutants, gatesim, power and ir. The bench did not compile in sign-off's simulator build,
  which splits its C++ output (``'__Vfork_1__sync' was not declared``). The cause was the fork in the bench task
  that pulses both resets together. It now lays the two pulses out in time order, and the twelve runs pass in
  about 7 s together.
- structure: the scan lockup latch was not listed. It is now listed under ``[[allow]]`` with its reason.
- crossings: 117 crossings of the configuration handshake had no entry. They are listed now as two
  synchronisers (request and acknowledge, compute reset state) and two qualified groups (request data, answer).
- drc, with three rules that stock blocks do not break::

    rule/M4.S.2: 74 of 'Min. horizontal spacing between M4 : 40nm'
    rule/M7.W.2: 4 of 'Max. horizontal width of M7 : 640nm'
    rule/V6.S.1-2-3: 368 of 'Min. spacing between V6 : 45nm' (in the grid's via arrays)

  All three sit in the power grid's straps and via arrays. They go to the grid script.
- goals and record. The goals need the throughput figures that the bench prints, and ``runs/signoff.csv`` had no
  row yet.

After the bench and configuration fixes, ``--only crossings,structure`` and ``--only lock,design,bench`` pass,
and ``--only coverage,mutants`` gives coverage above 90% of lines and branches. Of the 20 control mutants drawn, 13
were caught and none was proved equivalent, against a bar of 14. The seven survivors were 90, 91, 92, 94, 99, 104
and 109. Over all modules 32 were drawn, 2 were proved equivalent and 26 of the other 30 were caught, which passes.

Not run in this record: gatesim, power and ir on a working bench, which need the next whole run.

Scan shift
----------

The own scan check (``make check-scan``) shifts 256 random bits through all eight chains of the final netlist at
once and compares what leaves ``scan_out`` with the chain file. The open item written after this run (commit
ce5db57) says that all eight chains read wrong at ``scan_out`` on the final netlist and that the cause was not
found. That log was not kept. The kept logs of run 01's eight-lane layout show the same failure, 256 of 256 bits
wrong in every chain of 1,617 flops. We re-ran the check on a copy of the last six-lane final netlist built
before the fix, a rebuild of run 04's layout that the ECO stage passed on unchanged::

    chain 0: 1477 flops, inverting, 256 of 256 bits wrong
    ...
    chain 7: 1476 flops, not inverting, 256 of 256 bits wrong
    chain 7: shift 1475 gave x, expected 0
    ERROR: tests/scan/scan_tb.sv:117: chain 7 does not shift as recorded

Every bit came out unknown. Synthesis infers 1,601 clock gates and ties the test enable of each to a tie-low cell.
Only the 19 root gates of the RTL take ``scan_en``. A gate with its test enable low passes the clock only while its
functional enable is high, which the shift does not arrange. The flops behind those gates saw no shift clock and
kept their unknown start state, and every chain runs through some of them.

Commit 5bc35e3 mends this in ``flow/scan_swap.tcl``. When the scan flops are swapped in, the test enable of every
inferred gate moves to ``scan_en``, and each tie cell left without loads is removed. The swap now logs
``SCAN moved the test enables of 1601 clock gates to scan_en``, and the placed tie cells fell from 1,648 to 47. The
check passed first on the layout of run 08 and again in runs 09, 10 and 11::

    chain 0: 1477 flops, inverting, 0 of 256 bits wrong
    ...
    chain 7: 1476 flops, not inverting, 0 of 256 bits wrong
    check scan: pass (build/ransac/final/ransac.v)

On run 08's layout the check's broken input, a chain file with the inversion of chain 3 flipped, still failed it.

================================  ==============================  ==============================
Final netlist                     Before (runs 01 to 07)          After (runs 08 to 11)
================================  ==============================  ==============================
Inferred gates, test enable       tie-low cell                    ``scan_en``
Tie cells, placed                 1,648 (six lanes)               47
Scan check                        256 of 256 bits wrong a chain   0 of 256 bits wrong
================================  ==============================  ==============================
