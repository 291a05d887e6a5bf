Release run from a clean checkout
=================================

Run 10 cloned commit 063df88 into an empty folder and ran ``make signoff THREADS=8`` with an empty ``HOME``: the
flow from RTL to GDS with the ECO stage and every hand-off view, the whole sign-off, and the own checks. It took
22 minutes. The clone stood outside the project's folder, so sign-off found no lock folder beside it and marked
``lock`` not applicable; run 09, in the project's folder, compared the lock and passed it.

The verdict lines as printed, without the notes and without the six N/A lines, whose checks the last line names::

    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  crossings    7 of 7 items passed, 114 s
    PASS  macros       11 of 11 items passed, 153 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  electrical   13 of 13 items passed, 193 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  corners      11 of 11 items passed, 199 s
    PASS  routing      6 of 6 items passed, 304 s
    PASS  lvs          7 of 7 items passed, 315 s
    PASS  exceptions   3 of 3 items passed, 541 s
    PASS  clocks       16 of 16 items passed, 541 s
    PASS  constrained  19 of 19 items passed, 541 s
    PASS  sdc          23 of 23 items passed, 542 s
    PASS  gatesim      24 of 24 items passed, 716 s
    PASS  drc          3 of 3 items passed, 718 s
    PASS  power        4 of 4 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 798 s
    PASS  ir           2 of 2 items passed, 803 s
    PASS  rtl          7 of 7 items passed, 982 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ransac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

An earlier version of this record left out the ``macros`` line, so it showed 27 lines for 28 passes.

The own checks then passed::

    check idle: pass (idle 6.1% of full load, limit 15%)
    check vt: pass (711 of 52,437 standard cells in ransac.def SLVT, 1.4% against a limit of 32%)
    check cells: pass (52,437 cells at 6 lanes, at the end of the lane range)
    check reset-x: pass (rtl)
    check reset-x: pass (netlist)
    check scan: pass (build/ransac/final/ransac.v)
    check abort: pass (worst 6 cycles, limit 6)

The abort line is printed once each for 6, 8 and 10 lanes. The 52,437 cells of ``check vt`` and ``check cells`` are
the standard cells of the final DEF with fill, decap and tap cells left out, the same count as sign-off's
placement check.

The final DEF is byte for byte that of run 09, because every stage writes the same database from the same inputs,
and the figures agree: setup +93.6 ps at SS, hold +5.9 ps, 48,416 placed and 52,437 routed standard cells, 0.77%
IR drop, 32.6 mW at TT. The two GDS files differ in bytes, which we did not look into.

Notes that sign-off printed and that bound what this run shows:

- DRC ran on 59 of the die's 294 windows of 10 um, drawn by sign-off.
- The SRAMs are black boxes with their LEF pins, timed by typical-only views with a 10% derate, and their power
  is the assumed 1.5 mW each, so power, IR drop and paths through them are estimates.
- ``rtl`` rests on 20,000 random cycles for 384 of 36,289 compare points, the multiplier products of the lanes.
- The activity for power comes from a run without cell delays, so glitch power is left out.
