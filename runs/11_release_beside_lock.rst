Release run beside the lock
===========================

Run 10 stood outside the project's folder, so sign-off could not compare the lock. Run 11 repeated it from a clean
checkout of commit 5726883 placed beside the project's lock folder: ``make signoff THREADS=8`` with an empty
``HOME``, in 20 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ransac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 29 passes are run 10's 28 with ``lock`` added. The other 28 lines show the same checks with the same item
counts as in run 10, printed in another order and with other times. The own checks printed the same lines as in
run 10 (idle 6.1% of full load, SLVT 1.4%, 52,437 standard cells in the final DEF, reset and scan simulations,
abort latency 6 cycles). The build folder of run 11 was not kept, so its final DEF can no longer be compared
with that of runs 09 and 10, but every figure that sign-off printed for the record agrees with run 10's to the
last digit.
