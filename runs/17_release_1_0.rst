Release 1.0
===========

Release 1.0 is commit 5ec1649. Run 17 cloned it beside the project's lock folder into an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty ``HOME`` at four threads. It rebuilt synthesis, the layout,
the GDS and every hand-off view, then ran the whole sign-off with the release bars, the own checks, the view checks
and every check's broken input, in 34.6 minutes (2,078 s).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  slack        36 of 36 items passed, 165 s
    PASS  lvs          7 of 7 items passed, 244 s
    PASS  drc          3 of 3 items passed, 593 s
    PASS  rtl          7 of 7 items passed, 898 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ransac: 30 passed; not applicable: frozen, antenna, levels, faults

The 30 passes are run 16's 26, ``drc`` and ``lvs`` on a freshly merged GDS, ``rebuilt`` (the eight committed views
equal the ones just built) and ``record`` (every figure within 2% of run 16's in ``runs/signoff.csv``). With
``--release`` no item may be open, and there is no ``signoff/pending``.

Own checks and view checks:

::

    check idle: pass (idle 6.5% of full load, limit 15%)
    check vt: pass (758 of 51,030 standard cells in ransac.def SLVT, 1.5% against a limit of 32%)
    check cells: pass (51,030 cells at 6 lanes, within 1,750 of the plan)
    check scan: pass (build/ransac/final/ransac.v against ransac.scan_chains.def)
    check sram-access: pass (68,073 bank reads as requested, 0.3738 a scoring cycle, no SRAM clocked or enabled without an access)
    check views: pass (four models and the LEF load, agree with the netlist and time every port of their mode)
    check models: FAIL (98 of 5092 port figures outside 2 ps or 1%, first func_ss dsp_valid setup clk rise: layout 13.2 ps, model 9.1 ps)
    check handoff-sdc: pass (8 worst slacks within 1 ps of sign-off's, no file sourced)
    faults: every check failed on its broken input

The reset, abort latency and access checks passed as well. ``make signoff`` therefore exited with status 2, on the
model check alone, which fails on the same 98 figures as in run 16 (``runs/16_clock_entry.rst``). Every broken input
failed its check, the three view checks included.

Repeatability
-------------

=====================  ================================================================  ====================
File                   SHA-256                                                           Against run 16
=====================  ================================================================  ====================
``ransac.def``         ee82e94bd208ac015fba1fea33048d48da6e5b94aa1e1dbd1db6e76af21ed8b3  equal
``ransac.gds``         77cffe3954c3c08f9098b6f7a40929fd5f44c6f380976742e105ef8077d14c10  same layout
=====================  ================================================================  ====================

The DEF repeats byte for byte. The GDS differs from run 16's in 1,146 bytes, all in the creation and modification
dates that the merge writes into the library and each cell header, and KLayout's layout comparison finds the two
identical. The sign-off figures equal run 16's to the last digit, so run 16's worst paths, hold census and tables
hold for the release.

Not checked
-----------

- The model check fails as listed above.
- The four surviving control mutants have no assertion of their invariants yet.
- No flat timing of a chip was run with the views.
