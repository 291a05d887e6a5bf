Run 22: revision 1, functional ECO on both grades
=================================================

Revision 1 adds the frame statistics registers (CANDIDATES, ABORTED, REVISION) to both grades as a functional ECO
on their routed layouts (``doc/plan.rst``, Revision 1). The base layouts were rebuilt by ``make`` from the frozen
design in the working build: synthesis ran again because ``tools/synth.tcl`` gained two settings that are unset for
the grades, gave the same netlists, and no layout stage ran again, so the final DEFs stayed 90a8be5c (800 MHz) and
ccec4d9d (900 MHz). The ECO levels were built with ``make GRADE=800 ECO=eco1`` and ``make GRADE=900 ECO=eco1`` and
signed off with ``signoff run signoff/ransac_eco1.toml --record`` and ``signoff/ransac_900_eco1.toml --record`` in
the working build. This was not the release run that item 6 of the revision asks for (see What was not run).

Trials and fixes
----------------

The ECO script ran five times on each grade before the layouts below. Each fault was found on the layout or by
sign-off, and each fix went into the next run.

- A leaf buffer and its net shared a name (``eco1_clock_leaf_0``), which sign-off's netlist reader refused. The
  ECO's nets are now named apart (``eco1_net_*``).
- The new registers' names had bare brackets, while the layout's own names escape them. Sign-off's timer then left
  188 new nets without parasitics. The script now gives every netlist name the layout's escaped form.
- The new scan flip-flops' scan enable was first tied to the ``scan_en`` port's net, which put 80 loads on the pin's
  net and a 350 ps slew on the port (-106 ps on the flow's free ``scan_en`` paths). It now comes from a buffer fed
  from the nearest copy of ``scan_en`` and four leaf buffers.
- Two cells of the 900 MHz layout moved by one site (``_065460_`` and ``_065479_``), although they were locked. The
  legalizer and the fanout repair's own legalization both shift locked cells to avoid one-site gaps. The grade's
  cells are now held fixed through every step that can move cells, and frozen placement passes at both grades.
- The sign-off's ``equiv`` check paired ``clockgate$_209`` of the layout, a ``ring_clk`` gate, with a ``clk`` gate of
  the same name in the resynthesis, since synthesis numbers its inferred gates afresh and made 347 gates here against
  344. The reference's inferred gates are renamed apart (``make`` writes ``synth/ransac_reference.v``), and all
  gates are proved as enables.
- The frozen table first excepted fill, which sign-off refused because its placement item does not count fill.

Results
-------

The ECO added 471 cells at 800 MHz and 468 at 900 MHz (86 scan flip-flops, 16 OR gates at the read data register,
4 clock leaf buffers, 5 scan-enable buffers, 16 scan-run buffers and 4 fanout buffers, the rest logic), removed,
resized and moved none, and sign-off counted 620 and 606 nets rerouted. The repair step measured setup +62.4 ps and
+51.2 ps and hold +2.6 ps and +1.2 ps with the ports' margin on the extraction, so it added nothing. Each chain took
10 or 11 flops.

=====  ========  ==========  ========  ==========
Chain  800 MHz   revision 1  900 MHz   revision 1
=====  ========  ==========  ========  ==========
0      1,477     1,487       1,477     1,487
1      1,477     1,487       1,477     1,487
2      1,477     1,488       1,477     1,488
3      1,477     1,488       1,477     1,488
4      1,477     1,488       1,477     1,488
5      1,476     1,487       1,476     1,487
6      1,476     1,487       1,476     1,487
7      1,476     1,487       1,476     1,487
=====  ========  ==========  ========  ==========

.. begin ransac_eco1 comparison

.. end ransac_eco1 comparison

.. begin ransac_900_eco1 comparison

.. end ransac_900_eco1 comparison

What was not run
----------------

- The release run. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout with an empty build folder, over
  the four levels, was not run, so release 1.3 is not made and the recipe that signs off one level after another has
  not run end to end.
- ``ransac_eco1``'s sign-off with ``--record`` was ended by the kernel's out-of-memory killer (a sign-off process of
  8.9 GB) while the 900 MHz level's sign-off and the gate-level checks ran beside it, and was started again alone.
  Its full run before that, on the same layout, passed 28 checks: setup +62.7 ps, hold +2.2 ps, 8,533.9 um2 of cells
  and 28.46 mW. It failed ``equiv`` on the clock gate name above, ``rebuilt``, because the views were not committed
  yet, and ``record``, since the level had no rows.
- ``ransac_900_eco1``: SIGNOFF PASS with ``--record``, 30 passed (setup +51.7 ps, hold +1.2 ps, 8,521.8 um2,
  29.85 mW against 30.8 mW).
- Own checks: at both levels the idle check (6.1% and 5.9% of full load, full load 11.158 mW of 12.67 mW and
  12.425 mW of 13.07 mW), Vt (1.1% and 4.9% SLVT), cells, four-state reset on the RTL and the netlist, the scan shift
  through all eight chains, abort latency, SRAM access, the frame statistics' unit bench and its broken copies
  passed. The drop-in and model checks passed at both levels (insertion within 1.6 and 3.4 ps of the record, 5,092
  port figures within 2 ps or 1%).
- The hand-off SDC check failed at 900 MHz on FF setup, 241.5 ps against sign-off's 242.6 ps, 0.07 ps beyond its
  1 ps tolerance. Every other case agreed to the picosecond. The cause was not found. At 800 MHz it needs the sign-off
  report that the killed run did not write.
- Broken inputs: every check failed on its broken input at 900 MHz. At 800 MHz the run stopped at the view faults for
  the same missing report, so the view, drop-in, invariant and ready-bound faults did not run there.
- CI was not timed on an idle machine.
- The repair round of the ECO script found nothing to repair at either grade, so its repair path has not run.
