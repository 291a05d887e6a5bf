Release run beside the lock
===========================

Run 10 stood outside the project's folder, so sign-off could not compare the lock. Run 11 repeated it from a clean
checkout of commit 5726883 placed beside the project's lock folder: ``make signoff THREADS=8`` with an empty
``HOME``, in 20 minutes.

::

    PASS  lock         2 of 2 items passed
    ...
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ransac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check between those two lines passed as in run 10, and every own check passed with the same figures (idle
6.1% of full load, SLVT 1.4%, 52,437 cells, reset and scan simulations, abort latency 6 cycles). The final DEF is
byte for byte that of runs 09 and 10.
