Run 25: a hand-off SDC for each mode and corner
===============================================

Finding E9 (``doc/design_review.rst``): the hand-off SDC of a mode named one reference pin for each clock's port
budgets, while sign-off picks the register clock pin nearest the mean arrival at each corner in a session of its
own. The timer keeps one reference pin for each port and clock edge, so one SDC for SS and FF could only name a pin
near both picks. ``scripts/handoff_sdc.tcl`` now writes one SDC for each mode and corner, ``ransac_func_ss.sdc``,
``ransac_func_ff.sdc``, ``ransac_shift_ss.sdc`` and ``ransac_shift_ff.sdc``, each in a session with that corner
alone, where the constraints' helper picks the same pin as sign-off. The per-mode SDCs and
``scripts/clock_sinks.tcl``, which found sign-off's picks for the compromise, go. Each timing model is now timed
from the SDC of its own mode and corner.

Run 25 copied run 24's release build (the four levels of release 1.3, unchanged layouts and sign-off reports) and
ran, in a checkout of the change (the files of commits 7c27d6b and 8a68fff), ``make views``,
``check-view-files``, ``check-models``, ``check-handoff-sdc``, ``check-dropin``, ``check-views-faults`` and
``check-dropin-faults`` on each level, the hand-off SDC check against run 24's sign-off report of the same DEF. The grades ran side by side, each grade's ECO
level beside its base, at four threads a session, from 07:12 to 08:08 UTC on 2026-12-25.

Results
-------

Largest gap between the hand-off SDC's worst slack and sign-off's over the eight (func and shift, SS and FF, setup
and hold); the check allows 1 ps.

===================  ==============================  ===========================  ===============================
Level                Run 24, one SDC a mode          Run 25, one SDC a mode and   Other view checks, run 25
                                                     corner
===================  ==============================  ===========================  ===============================
``ransac``           0.78 ps (func FF setup)         0.000 ps                     pass; drop-in within 0.0 ps
``ransac_eco1``      0.90 ps (func FF setup)         0.000 ps                     pass; drop-in within 1.8 ps
``ransac_900``       0.62 ps (func FF setup)         0.000 ps                     pass; drop-in within 3.5 ps
``ransac_900_eco1``  0.42 ps (func FF setup)         0.000 ps                     pass; drop-in within 3.1 ps
===================  ==============================  ===========================  ===============================

At every level the eight slacks of the hand-off SDCs equal sign-off's to the printed 0.001 ps. The view checks,
model checks (5,092 port figures within 2 ps or 1%) and drop-in checks pass, and each broken input failed its check:
the view, model, model-arc and hand-off SDC faults (the last on ``ransac_func_ff.sdc`` without its reference pins)
and the drop-in faults. The 900 MHz levels' timing models came out byte for byte as before. At 800 MHz one table
entry of each of three grade models and three of ``ransac_eco1``'s shift SS model moved by 0.01 ps in the last
digit, so the 800 MHz grade's views are no longer byte for byte release 1.1's; its drop-in check still finds every
insertion figure within 0.0 ps of the record. ``make publish-views`` copied each level's views into ``views/``, and
``signoff run signoff/LEVEL.toml --only rebuilt,lock`` passed at each level against them. The rest of sign-off was
not run again: the layouts, netlists and everything else that it reads are run 24's.

The failing case of E9, run 22's ``ransac_900_eco1`` layout (final DEF 36cbcc26), is no longer built, so the fix
was not seen to pass on it; on run 24's layouts the old SDCs passed too, with the gaps above.

A race in the recipe
--------------------

Run 25 first started both grades' ECO levels in the same second, and one stopped at once: both make calls wrote
``build/eco1/src/patched.sum.new``, the copies' checksum that both grades' ECO levels share, and the second removed
a file that the first had already removed. A second try ran on. Five such calls started together on a build whose
copies were out of date then ended with three failures and patches applied twice to the shared copies, which had to
be made again. The release recipe starts both ECO levels side by side, and in run 24 they started 7 s apart. The
checksum now goes to a scratch file of the shell's own, as the other stamps' do, and ``make signoff`` makes the
copies once before the grades' builds start. Six calls started together on current copies then all passed.
