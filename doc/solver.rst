Solver
======

The solver turns one sample from the queue into at most ten candidate matrices. It finds the real roots
of the tenth-degree polynomial f with a Sturm sequence, refines them, evaluates the cofactors at each
root and writes the scaled Q1.14 candidates to a buffer in the 128x64 store. Every arithmetic step is one
call of the project's FP32 fused multiply-add (``fp32_fma`` in ``model/fp32.c``, the ``fp_fma`` unit in
RTL). The few other operations are bit manipulations defined below. The C model ``model/solver.c``
(``solver_solve``) and the RTL perform the same operations in the same order, so their candidates and
dropped counts agree bit for bit.

In this note ``F(a, b, c)`` is the FMA ``a*b + c``, ``-x`` flips the sign bit (a NaN stays a NaN),
``MUL(a, b)`` is ``F(a, b, -0)`` and ``ONE`` is 1.0. A value is *zero* when its exponent field is 0,
because the FMA flushes subnormals, and *non-finite* when its exponent field is 255.

Sample words
------------

The sample holds 70 FP32 words in the order of ``doc/interface.rst``: ``f0..f10`` (words 0 to 10), ``gx0..gx7``
(11 to 18), ``gy0..gy7`` (19 to 26), ``gw0..gw6`` (27 to 33) and the basis matrices X, Y, Z, W
row-major (34 to 69). We write ``Xj``, ``Yj``, ``Zj``, ``Wj`` for element j = 0..8.

Fixed parameters
----------------

=========================  =======  ==================================================
Parameter                  Value    Meaning
=========================  =======  ==================================================
Isolation depth D          22       bisection levels on Sturm counts, every root
Newton steps N             2        after isolation, every root
Reciprocal Newton steps    2        after the table seed
Seed table                 128 x 8  indexed by the top 7 fraction bits
Bound exponent clamp       -16..32  roots are searched in (-2^e, 2^e]
=========================  =======  ==================================================

Reciprocal
----------

``RECIP(x)`` is a table seed followed by two Newton steps::

    r = F(SEED(x), ONE, -0)            exact copy of the seed
    repeat 2 times:
        e = F(-x, r, ONE)
        r = F(r, e, r)

``SEED(x)`` is defined on the bits. A NaN gives 0x7FC00000, and every other seed has the sign of x:

* infinity gives a zero, and zero gives an infinity,
* a normal x with exponent field ``E >= 253`` gives a zero,
* otherwise the exponent field is ``253 - E`` and the top 8 fraction bits are ``T[m]``, with ``m`` the
  top 7 fraction bits of x and the lower 15 bits zero.

``T[m] = floor((262144 + d) / (2 d)) - 256`` with ``d = 257 + 2 m``, so that ``1.T[m]`` is
``2 / (1 + (m + 0.5)/128)`` rounded to 8 fraction bits. The seed is within 2^-7.9 of 1/x, so two
steps reach FP32 precision.

Sturm sequence
--------------

The sequence is p0 = f, p1 = f', and p(k+1) = q(k) p(k) - p(k-1) with q(k)(z) = a(k) z + b(k) for
k = 1..9, so each polynomial is one degree lower than the one before. Only p10 (a constant), the two
coefficients of p9 and the nine quotients are kept. Coefficients are indexed by power of z::

    p0[i] = f[i]                                    i = 0..10
    p1[i] = MUL(f[i+1], i+1)                        i = 0..9, constants exact
    for k = 1..9, d = 10 - k:                       p(k) has degree d
        r     = RECIP(p(k)[d])
        a(k)  = MUL(p(k-1)[d+1], r)
        t     = F(-a(k), p(k)[d-1], p(k-1)[d])
        b(k)  = MUL(t, r)
        for i = 0..d-1:
            inner       = F(b(k), p(k)[i], -p(k-1)[i])
            p(k+1)[i]   = F(a(k), p(k)[i-1], inner)   p(k)[-1] = +0

The sequence is *cut* when any leading coefficient is zero or non-finite: f10, p(k)[10-k] for
k = 1..9 and p10. A cut sample gives no candidates and no dropped count. We chose this rule because a
zero leading coefficient cannot be divided by, and a lower-degree sequence would need a second
evaluation scheme. None of the 2,000 five-point samples of the model check was cut.

Sign counting
-------------

The count ``V(z)`` is the number of sign changes in p0(z), ..., p10(z). The values are evaluated
upward from the constant end, 19 FMAs a count::

    v10 = p10
    v9  = F(p9[1], z, p9[0])
    for k = 9 down to 1:
        q      = F(a(k), z, b(k))
        v(k-1) = F(q, v(k), -v(k+1))

The recurrence must run upward. Run downward from p0(z) and p1(z), it cancels in FP32: for roots at
+-1, +-1.5 .. +-3 it gives a wrong count at 5,738 of 8,204 grid points over the Cauchy bound
(-996, 996], where the upward run gives none. Each value contributes a sign bit as follows:

* A finite value gives its own sign bit.
* A non-finite value gives the exclusive OR of the sign bits of the two factors of its product term,
  as they entered the FMA (``p9[1]`` and z for v9, q and v(k) for v(k-1)). This covers overflow, and a
  NaN never takes its own sign bit.
* A zero value is skipped. It still passes its sign bit on to the product term of the next value.

A change is counted between each value and the last value before it that was not skipped. v10 is
never zero, because of the cut rule.

Root bound
----------

The roots are searched in (-B, B] with B = 2^e. The exponent comes from the exponent fields alone, as
a rounded-up form of Fujiwara's bound. For each nonzero ``f[i]``, i < 10, with unbiased exponents
``E(i)`` and ``E(10)``::

    u(i) = ceil((E(i) - E(10) + 1) / (10 - i))
    e    = 1 + max u(i),   clamped to -16..32

Since ``|f[i]/f10| < 2^(E(i) - E(10) + 1)``, every root satisfies ``|z| < 2 max |f[i]/f10|^(1/(10-i)) < B``.
A zero f[i] is left out (non-finite ones count with exponent 128). With no nonzero f[i], e = -16. We
use this bound instead of Cauchy's ``1 + max |f[i]/f10|`` because it is much tighter when the roots are
spread out. For roots at +-1 to +-3 it gives 2^4 against 996, which saves six isolation levels.

Isolation
---------

The number of roots is ``n = V(-B) - V(B)``, or 0 when that is negative. Root j (j = 1..n, ascending)
is isolated by its own bisection. All roots use the same grid, so interval ends are dyadic and every
midpoint is exact (level + 1 <= 24 bits)::

    low(j) = -B for every j
    for level = 0..D-1:
        h = 2^(e - level)                       exact, exponent arithmetic
        for every j:
            m = F(h, ONE, low(j))
            if V(-B) - V(m) < j:  low(j) = m    root j is above m

Root j lies in ``(low(j), low(j) + 2^(e-D+1)]``. Roots that D levels cannot separate end in the same
final interval. The rule is one root per final interval: root j is dropped as *shared* when
``low(j)`` equals ``low(j-1)`` bit for bit. Shared roots are not counted as dropped candidates.

Refinement
----------

Each root starts from the middle of its final interval and takes two Newton steps. f and f' are
evaluated by Horner's rule, highest power first::

    z = F(2^(e-D), ONE, low(j))
    repeat 2 times:
        y = F(f10, z, f9),     then y = F(y, z, f[i])      i = 8..0
        s = F(p1[9], z, p1[8]), then s = F(s, z, p1[i])    i = 7..0
        z = F(-y, RECIP(s), z)

A zero slope gives an infinite seed, so z becomes NaN and the candidate is dropped below.

Candidates
----------

For each root that is not shared, in ascending order::

    w = Horner gw at z (F(gw6, z, gw5) first)
    drop when w is zero
    r = RECIP(w)
    x = MUL(Horner gx at z, r)          F(gx7, z, gx6) first
    y = MUL(Horner gy at z, r)
    for j = 0..8:
        s    = F(Zj, z, Wj)
        s    = F(Yj, y, s)
        E[j] = F(Xj, x, s)
    m = largest of |E[j]|, compared as bit patterns with zeros as +0
    drop when m is zero or non-finite
    c = RECIP(m)
    candidate[j] = Q14(MUL(E[j], c))

``Q14(v)`` rounds ``v * 2^14`` to the nearest integer, ties to even, and saturates to -32768..32767. A
zero v gives 0. The largest element comes out as +-16384 (in all 18,006 candidates of the model
check). A dropped candidate is
counted on ``dropped_pulse``. Because a NaN compares above infinity and infinity above every finite
pattern, a NaN or infinite element always drops its candidate, so neither reaches the scorer.

Implementation
--------------

The RTL (``rtl/solver.sv`` with ``solver_threads``, ``solver_seed``, ``solver_q14`` and ``solver_bound``)
is a small SIMT machine around one ``fp_fma``. A sequencer steps through the fixed program above. Each
instruction is one FMA for each of n threads, where n is 10 while f' is formed, the degree while the
Sturm sequence is built, 1 for the serial steps of each division, 2 for the counts at the bound and the
root count for everything after. Each thread owns six 32-bit words in a register file. Eight scalar
words hold the values that all threads share (the leading coefficients of the current division, its
reciprocal, a(k) and b(k)), and a ninth holds the half-width of the current level.

* The instruction is decoded into a register in cycle 0. Shared operands are requested from the queue
  or the store in cycles 1 and 2 and registered twice before use.
* Thread t reads its operands in cycle 7 + t, the FMA issues in the next cycle and the result is
  written back 4 cycles after that.
* Bookkeeping happens at write-back: the sign count of each thread, the choice of half at the end of
  each level, the zero test of gw(z), the largest magnitude and the Q1.14 conversion. Store writes
  follow one cycle later.
* The root bound is computed during the Sturm build by a small serial divider, one quotient bit a cycle.

The store holds the candidate buffers and the sequence:

===============  ==========================================
Address          Contents
===============  ==========================================
0..29, 32..61    buffer 0 and 1, candidate i at 3 i, 3 words
64               p9[1] (high half), p9[0] (low half)
65..73           b(k) (high), a(k) (low) at 64 + k
80..84           p1[2i+1] (high), p1[2i] (low) at 80 + i
===============  ==========================================

A candidate is three words, with E[0] in bits 15:0 of the first, E[4] in bits 15:0 of the second and
E[8] in bits 15:0 of the third (the rest zero). Candidates fill the buffer from index 0 in ascending
root order, skipping shared and dropped roots. The coefficients and matrices stay in the queue, which
the solver reads directly, and the head sample is popped once the candidates are written.

Port behaviour
--------------

=====================  ============================================================================
Port                   Behaviour
=====================  ============================================================================
``sq_avail``           a sample is taken when the solver is idle and this is high
``sq_pop``             one pulse per sample, after its last queue read
``post_*``             one post per sample, with count 0 when it has no candidate. Posts alternate
                       between the buffers. Writing candidates and posting both wait while two posts
                       are unreleased.
``cand_rd_*``          three store reads in cycles that the solver leaves free. Results are written to
                       the store at most 10 cycles in a row, so a read takes at most 16 cycles.
``dropped_pulse``      one pulse per dropped candidate, in the cycles after the sample's pop
``flush``              returns the solver to idle with both buffers free, ends any candidate read and
                       clears the FMA pipeline
``active``             high while a sample, a post, a candidate read or an unreleased post is pending
``last_solve_cycles``  cycles from leaving idle to entering the post state, without cycles spent
                       waiting for a free buffer
=====================  ============================================================================

``active`` stays high while a post is unreleased, so that a ``flush`` always finds the solver clocked
and clears the buffer count, even where the top does not wake the solver for ``flush``.

Schedule
--------

Thread t's next dependent FMA can issue 6 cycles after its last one, so an instruction on n threads
takes ``max(n, 6)`` cycles and the idle slots of a short instruction are part of that figure. An
instruction whose results other threads read next (a scalar capture) takes ``n + 5`` cycles. The two
instructions whose results the sequencer branches on (the last build step, for the cut rule, and the
counts at the bound, for the root count) and the last instruction of the sample wait until the
pipeline is empty and take ``n + 13`` cycles. Leaving idle and loading f (6 queue reads) take 12 cycles.

================================  ==============================  ===============
Step                              Instructions                    Cycles (n = 10)
================================  ==============================  ===============
Start and load f                  .                               12
f' and its store writes           1 on 10 threads, n + 5          15
Sturm divisions k = 1..9          8 serial on 1 thread each       432
                                  inner on 10 - k threads         60
                                  outer on 10 - k threads         84 + 14
Counts at -B and B                20 on 2 threads, last n + 13    129
Isolation, 22 levels              20 a level                      4,400
Newton start and 2 steps          1 + 2 x 25                      510
Cofactors and 1 / gw(z)           20 + 5 + 2                      270
Elements and largest              27                              270
Scale reciprocal                  5                               50
Elements, scaling, Q1.14, writes  36, last n + 13                 373
**Total**                                                         **6,619**
================================  ==============================  ===============

The figure depends only on the cut rule and on n, never on where the roots lie, so the sample with
ten real roots in five close pairs takes 6,619 cycles like any other sample with ten roots. It is below
7,500, so one FMA is enough. ``solver_cycles`` in the model gives the figure for any n: 4,269 + n for
n = 1 to 6, 617 for a cut sample and 746 for a sample without roots. For ten roots the schedule
contains:

* 123 queue reads (6 to load f, 22 for f in Newton, 23 for the cofactors, 72 for the matrices),
* 480 store reads (20 for each of the 23 count programs, 20 for f' in Newton),
* 15 store writes for the sequence and f', and 3 for each candidate kept,
* 49 reciprocals (9 divisions, then 4 a root), each a seed copy and four FMAs,
* idle FMA slots in every instruction on fewer than 6 threads (the whole build and the counts at the
  bound) and in the waits above. From the isolation on, every slot is used when n is 6 or more.

Verification
------------

``model/solver_check.c`` compares the model's roots with the real roots of the same FP32 polynomial,
found in long double. A root is found when the model has a root within ``2e-5 (1 + |r|)``, or within 64
times the error that FP32 evaluation of f allows at that root, whichever is larger. The worst error is
taken over the roots that use the first tolerance. Results of 2,000 samples of each random kind:

========================  =======  =====  ======  =====  ==============  ===========
Samples                   Roots    Found  Missed  Extra  Count differs   Worst error
========================  =======  =====  ======  =====  ==============  ===========
+-1, +-1.5 .. +-3         10       10     0       0      0               2.2e-08
five pairs 1e-4 apart     10       10     0       0      0               0
random real roots         9,940    9,880  60      14     30              1.8e-05
five-point samples        8,092    8,071  21      21     12              2.0e-05
========================  =======  =====  ======  =====  ==============  ===========

The misses that we looked at are clusters of close roots. In those samples the Sturm sequence, built in
FP32, loses a pair of roots or places them off by more than the tolerance. The check fails when a directed case is wrong or when
more than 2% (random) or 1% (five-point) of the roots are missed. A copy of the model with 6 isolation
levels fails it. The pair case uses centres -0.24, -0.12, 0.03, 0.15 and 0.27. Pairs 1e-4 apart around
centres between 1 and 3 do not survive the rounding of f to FP32 (the rounded polynomial has only six
or eight real roots), so such a sample cannot show the worst case.

The unit bench ``tests/unit/solver/solver_tb.sv`` runs the RTL against ``solver_solve`` through DPI. It
plays the queue head and the store, and a scorer that takes posts with a random ready, waits up to
3,000 cycles, fetches every candidate and then releases the post. It checks every candidate bit for
bit, every post count, the bound exponent, ``last_solve_cycles`` against ``solver_cycles``, the dropped
pulses, the candidate read latency, and that ``active`` falls when the solver is idle. A run contains:

* 300 random samples by default (``+random=N``), a third each with random real roots, from five-point
  problems, and with coefficients of any size between 2^-60 and 2^60, which exercises the clamps and
  the overflow rule,
* four each of the directed cases (roots at +-1 to +-3, five close pairs) and of each degenerate kind:
  zero basis matrices, subnormal W with zero X, Y and Z, gw with an exact root at z = 1, zero or
  subnormal f10, NaN or infinite coefficients, and roots closer than the last level (shared),
* one sample that rounds a product tie with a far smaller addend of opposite sign,
* a flush in the middle of the five-pair sample, followed by a clean solve of it.

With the FMA replaced by a behavioural copy of ``fp32_fma``, all 338 samples pass for seeds 1 to 3, a
run of 3,038 samples (``+random=3000 +first=20000``) passes, and 1,038 samples pass when the bench is
built with Verilator. The worst solve is 6,619 cycles and the slowest candidate read 10 cycles. A copy
with ties in the Q1.14 rounding broken upward fails. With ``rtl/fp_fma.sv`` as it stands, the tie
sample fails, and so does one more wide sample in the 3,038-sample run. There the product
``0x5AD2E80C * 0xC1100000`` is an exact tie, and with the addend 0x2B8F1D72 ``fp_fma`` gives 0xDC6D450E
where ``fp32_fma`` and the host's ``fmaf`` give 0xDC6D450D.

Synthesis alone at the SS corner with LVT cells and a 1,250 ps clock (40 ps uncertainty, no port
delays) gives 20,792 cells (4,682 registers, area 2,754 um2), of which ``fp_fma`` alone is 4,538 cells.
The solver without its FMA is therefore about 16,300 cells, well above the 9,000 planned. Most of it
is the thread register file (60 words) with its read ports, and the per-thread state for counting,
scaling and collecting candidates. By the synthesis estimate of the layout the clock is met with 5 ps
to spare. The latest path runs from the thread register file through the seed table into the FMA
input register. Before repair it misses by 17 ps, against 122 ps inside ``fp_fma``.
