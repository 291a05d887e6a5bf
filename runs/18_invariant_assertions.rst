Assertions of the surviving mutants' invariants
===============================================

``tb/README.rst`` gave a reason why each of the four surviving control mutants (90, 92, 94 and 109) changes no
result, but no run tested those reasons. The bench may not reach inside the block, so commit 8e547e2 puts an
assertion of each invariant into the RTL, where every simulation of every bench runs it:

=======  ===========================================  ======================================================
Mutant   Assertion                                    Invariant
=======  ===========================================  ======================================================
90       ``release_in_time`` in ``score_ctrl``        both candidate buffers are held for at most 17 cycles
90       ``buffer_wanted_late`` in ``solver``         the solver wants a buffer no sooner than 17 cycles
                                                      after a post
92       ``empty_at_clear`` in ``score_index_fifo``   the index FIFO is empty and takes no index at a flush
94       ``operand_own_fetch`` in ``solver``          every read of ``memory_a`` or ``memory_c`` follows the
                                                      instruction's own fetch
109      ``final_flags_counted`` in ``score_ctrl``    the final pass closes only when every correspondence
                                                      has its flag
=======  ===========================================  ======================================================

The solver's unit bench holds candidate buffers for up to 3,000 cycles on purpose, so the wait itself cannot be
asserted in the solver, and the reason for 90 is checked as its two halves. Reading the RTL for the assertions
corrected two reasons. Stuck at 1, mutant 90 makes the solver's two-bit count of held buffers wrap, so the solver
now and then stalls a cycle in HOLD or before a post, and the ports move by a cycle in 11 of the 12 runs. Mutant 94
also lets a stale queue read block one DSP beat after a flush, so ``dsp_ready`` falls a cycle early. Mutants 92 and
109 gave the same port traces as the design in all 12 runs.

Runs
----

Synthesis of the new RTL gives a netlist equal byte for byte to release 1.0's (SHA-256 7cd2c9faeaa2), so the layout,
its views and every layout check of run 17 stand. Sign-off's checks that read the RTL ran again on it, with the
netlists of run 16's build (``--only``, eight cores):

::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  gatesim      24 of 24 items passed, 539 s
    PASS  rtl          7 of 7 items passed, 628 s

``make check-invariants-faults`` fails each assertion once on its broken RTL in ``tests/faults``, in 10 s:

::

    fault invariant 90: older candidate buffer not released within 17 cycles of the next post (scorer bench)
    fault invariant 90: candidate buffer wanted within 17 cycles of a post (solver bench)
    fault invariant 92: index FIFO not empty at a flush (top bench)
    fault invariant 94: operand register read before its own fetch wrote it (solver bench)
    fault invariant 109: final pass closed before every flag of its candidate was counted (scorer bench)
    invariant faults: every assertion failed on its broken RTL

The mutants check left the same four control survivors (16 of 20 caught). Sign-off mutates the RTL as Yosys reads
it, without assertions, so the assertions test the reasons and do not catch the mutants. The scorer bench at 6, 8 and 10 lanes and the solver bench
pass with the assertions in.

Not checked
-----------

- The whole ``make signoff`` did not run on this commit. The layout checks rest on the equal netlist.
- No bench test kills 90 or 94. For 94, a bound of seven cycles on ``dsp_ready`` staying low while ``dsp_valid`` is
  high in the first six samples after ``dsp_stop`` falls would, but ``doc/interface.rst`` promises no such bound.
