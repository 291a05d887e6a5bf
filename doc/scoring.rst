Scoring
=======

The scorer tests every correspondence against one candidate essential matrix at a time and counts the outliers.
It contains ``score_ctrl``, LANES copies of ``score_lane`` (``u_lane[j]``), the outlier tree and the abort
pipeline. Each lane holds its own copy of the candidate and takes one correspondence every 16 cycles, so one
candidate takes ceil(N / LANES) rounds of 16 cycles. The C model is ``model/score.c``, and the RTL agrees with it
bit for bit.

Test
----

With x1 = (x1, y1, 1) and x2 = (x2, y2, 1), the lane forms the epipolar lines (a, b, c) = E x1 and
(d, e, f) = E^T x2 and the residual r = x2^T E x1 = x2 a + y2 b + c. A correspondence is an outlier when

    r^2 > t (a^2 + b^2 + d^2 + e^2)

which is the Sampson error r^2 / (a^2 + b^2 + d^2 + e^2) compared with t, multiplied out so that no lane divides.
The test is homogeneous in E, so the scale of the candidate does not matter.

Arithmetic
----------

E holds nine signed Q1.14 elements (E[0..8] row-major, 1.0 = 16384) and a correspondence holds four signed Q2.13
coordinates ({y2, x2, y1, x1} from bit 63 down, 1.0 = 8192). Below, capitals are the integers of the registers.
Every step is exact except the truncations named below, and every width holds the full range of the inputs,
including elements that the solver never produces (magnitudes above 1.0).

================  ===================================================  ===========  =============
Value             Definition                                           Unit         Width
================  ===================================================  ===========  =============
A, B, C           E[3i] X1 + E[3i+1] Y1 + 8192 E[3i+2], i = 0, 1, 2    2^-27        33 signed
D, F              E[j] X2 + E[j+3] Y2 + 8192 E[j+6], j = 0, 1          2^-27        33 signed
AH, BH, DH, FH    A >> 15 (arithmetic, and so on)                      2^-12        18 signed
AL, BL            A - 32768 AH, B - 32768 BH                           2^-27        15 unsigned
L                 8192 (C mod 4) + X2 AL + Y2 BL                       2^-40        33 signed
R                 (C >> 2) + X2 AH + Y2 BH + (L >> 15)                 2^-25        34 signed
G                 AH^2 + BH^2 + DH^2 + FH^2                            2^-24        38 signed
GS                min(G >> 13, 2^17 - 1)                               2^-11        17 unsigned
RS                R >> s, saturated to [-2^17, 2^17 - 1]               2^(s-25)     18 signed
Q                 RS^2 - M GS                                          2^(2s-50)    36 signed
================  ===================================================  ===========  =============

The correspondence is an outlier when Q > 0.

- R equals floor(r 2^25) exactly. The split of A and B at bit 15 lets every product fit an 18x18 multiplier,
  and the low halves are summed first so that no carry is lost.
- AH, BH, DH and FH are truncations (floor). They feed only the gradient sum, where an error of 2^-12 in a line
  value moves the threshold by far less than one coordinate step.
- GS truncates G to 17 bits and saturates at 64. For essential matrices with unit largest element and
  coordinates inside +-1.5, G stayed below 32 (20,000 random matrices, G taken at the corners of the square,
  where it is largest). A saturated GS only makes the test stricter.
- RS is the residual window chosen by the threshold (below). A saturated RS gives RS^2 >= (2^17 - 1)^2 > 2^33,
  which is larger than any M GS (below 2^16 x 2^17), so a residual beyond the window is always an outlier. The
  exact test agrees whenever G is below 64.

Threshold
~~~~~~~~~

THRESHOLD is an unsigned fixed-point value, t = THRESHOLD / 2^32. The reset value 0x00004000 is t = 2^-18, a
Sampson distance of 2^-9 in normalized coordinates, about one pixel at a focal length of 512 pixels.

At the start of a frame ``score_ctrl`` turns t into a shift s and a 16-bit mantissa M. s is the smallest value
from 0 to 12 for which M = floor(THRESHOLD x 2^(7 - 2s)) is below 2^16. Substituting r = RS 2^(s-25),
t = THRESHOLD 2^-32 and G = GS 2^-11 into the test gives RS^2 > THRESHOLD GS 2^(7 - 2s), so Q > 0 is the test
with t rounded down to the 16 bits of M. The window follows the threshold, so for G near 1 and THRESHOLD of
0x200 or more the residual near the decision has about 12 significant bits.

========================  ======  ======  ==========================================
THRESHOLD                 s       M       Note
========================  ======  ======  ==========================================
0x00000000                0       0       every residual other than zero is an outlier
0x000001FF                0       65408   largest threshold with the finest window
0x00004000 (reset)        3       32768   t = 2^-18
0xFFFFFFFF                12      32767
========================  ======  ======  ==========================================

We compared the model with the test in double precision on 880,000 correspondences placed near the threshold
(t from 2^-30 to 2^-8, coordinates inside +-1.5). The decisions differed in 44 cases, each within 0.16% of the
threshold.

Lane schedule
-------------

A lane has two multiply-accumulate units. Each takes two 18-bit signed operands, registers them, multiplies in
the next cycle into a product register, and adds the product to a base in the cycle after. The base is the
accumulator, zero, an element times 8192, or one of the two special values in the table. A result is therefore
ready three cycles after its last issue, and one correspondence fits in 18 cycles with two steps of overlap into
the next.

======  ==========================================  ==============================================
Step    Unit 0 issue (base)                          Unit 1 issue (base)
======  ==========================================  ==============================================
0       E[0] X1 (8192 E[2])                          E[0] X2 (8192 E[6])
1       E[1] Y1 (accumulator)                        E[3] Y2 (accumulator)
2       E[3] X1 (8192 E[5])                          E[1] X2 (8192 E[7])
3       E[4] Y1 (accumulator)                        E[4] Y2 (accumulator)
4                                                    E[6] X1 (8192 E[8])
5                                                    E[7] Y1 (accumulator)
6       X2 AL (8192 (C mod 4), from unit 1)          X2 AH (accumulator >> 2)
7       Y2 BL (accumulator)                          Y2 BH (accumulator)
8       AH AH (zero)
9       BH BH (accumulator)
10      DH DH (accumulator)                          (L >> 15) x 1 (accumulator)
11      FH FH (accumulator)
12
13                                                   RS RS (zero)
14                                                   GS x (-M) (accumulator)
======  ==========================================  ==============================================

A is held from step 4, D from step 4, B and F from step 6. Unit 1 keeps C in its accumulator until step 8, where
it becomes the base of R. L is read from unit 0 in step 10, R from unit 1 in step 13 and G from unit 0 in step 14.
Q stands in unit 1 in step 17, and the flag goes to the lane result register at the end of that step. The next
correspondence starts its step 0 in step 16 of the previous one. Its first results reach the accumulators two
steps later, after G (step 14) and Q (step 17) have been read. The candidate is last used in step 6, so a lane can
load the next candidate with the first word of that candidate.

Rounds and the read stream
--------------------------

``score_ctrl`` counts a 16-cycle round. In cycle j of a round (j < LANES) it issues the read of correspondence
k + j of the current candidate, where k is the first index of the round. ``rd_en`` is registered, and the word
comes back four cycles after it. The distribution bus register carries the word with a one-hot lane select, the
candidate tag and first and last marks, and lane j captures it in the next cycle, so lane j runs j cycles behind
lane 0. Reads go out in index order, one a
cycle, so consecutive reads always hit different banks.

Scoring one candidate takes ceil(N / LANES) rounds, 2,048 cycles at N = 1,024 and eight lanes. A candidate starts
in the round after the last round of the previous one, including after an abort.

Latency, counted in cycles from the one in which ``rd_en`` is high:

=========================================  =======
Event                                      Cycle
=========================================  =======
word on the distribution bus               5
lane step 0                                6
lane result register (abort stage 1)       24
flag reduction register (2)                25
running count (3)                          26
abort register at the center (4)           27
repeater at the lane group (5)             28
lane abort register (6)                    29
=========================================  =======

Because the lanes are staggered and every lane has the same latency, the flags reach the center in index order,
at most one a cycle. The running count therefore sees exactly the sequence that the model sees.

Candidates, tags and the abort
------------------------------

A candidate passes through four registers in ``score_ctrl``: the fetch register, the center broadcast register,
and a two-entry queue that keeps the matrix until the candidate is done (its head drives ``done_matrix``). The
broadcast register drives a repeater register at each lane group, and a lane loads its copy from the repeater
when it captures the first word of the candidate. The broadcast register is freed at the end of the candidate's
first round, when the matrix moves to the queue.

Every candidate gets a 3-bit sequence tag. The tag travels with the broadcast, the words on the bus, the lane
flags, the running count and the abort. At most five candidates are in flight (fetch, fetch register, broadcast
register and the two queue entries), so three bits never repeat a live tag. Tags run on through a flush.

The abort limit is N - best_inliers, registered from the terminator's value every cycle. The running count of the
oldest candidate is compared with it, and when the outliers reach the limit the abort register is set with the
tag. The abort stops the reads of that candidate if they are still going and travels through the repeaters to the
lane abort registers, six registers in all from the lane result register. A lane drops its work only when the tag
matches its own candidate, so an abort raised in a candidate's last round cannot touch the next candidate. Flags
that arrive for a candidate after its abort are ignored at the count.

A limit of zero or below (best_inliers = N) never aborts. best_inliers only grows, so a late update can only
delay an abort. A candidate that is not aborted has more inliers than the best at the time of its last compare,
and one that is aborted can never beat the best. The choice of the best therefore does not depend on when an
abort happens, although ``done_aborted`` and the partial ``done_inliers`` of an aborted candidate can.

In the block the update is never late. The terminator takes a new best in the cycle after ``done_valid``, so the
limit register holds it four cycles after the candidate's last flag was counted. The next candidate's reads start
in the following round, so its first flag is counted at least 17 - LANES cycles after that flag (seven at ten
lanes). Every candidate is therefore compared only with the limit that the results of all earlier candidates
give, and ``done_aborted`` and ``done_inliers`` follow from the inputs alone. The ABORTED register relies on this.

``done_inliers`` is the number of inliers among the correspondences up to and including the one that reached the
limit, or among all N when there is no abort. ``score_candidate`` in ``model/score.c`` computes the same.

Posts and fetches
-----------------

Posts are taken in order while ``run`` is high, one at a time. A post without candidates waits until no fetch is
outstanding, so that releases stay in order. A post with candidates is fetched one candidate at a time into the
fetch register (``cand_rd_req`` held until ``cand_rd_valid``). ``post_release`` is pulsed in the cycle after the
last candidate of the post has arrived, because the scorer then needs nothing more from the buffer, and in the
cycle after a post with no candidates is taken. ``retire`` comes two cycles after the last ``done_valid`` of the
post, or two cycles after the previous retire for a post with no candidates, and never in the cycle after a
``done_valid``, which holds it back by a cycle. It can share a cycle with the ``done_valid`` of a later post's
candidate, never with one of its own post.

The next candidate is fetched when the fetch register moves to the broadcast register. The last cycle of a round
decides whether the next round starts a new candidate. One is taken if it waits in the broadcast or fetch
register, or if its fetch has been outstanding for 13 cycles or more. Such a fetch lands in time because the
solver answers within 16 cycles and the candidate is needed in the broadcast register only in the fifth cycle of
the round, which an assertion checks. With this rule one-round candidates (N <= LANES) follow each other without a
bubble even when every fetch takes the full 16 cycles.

Final pass
----------

``final_start`` loads ``final_matrix`` into the fetch register as one more candidate with its own tag. The fetch
register must be empty and no fetch outstanding, which holds after a flush or once every post has retired. It is
scored without an abort and gives no ``done_valid``. Its inlier flags reach the center in index order, and each
inlier's index is written to the 16-entry index FIFO, which drives ``idx_valid`` and ``idx_data``.

A round of the final pass starts only when the FIFO has room for all of that round's indices plus every index
still in flight. A credit counter holds the free places that are not promised. A round takes its size from it when
it starts, an outlier flag gives its place back, and every index taken on ``idx_ready`` gives one back. A stall on
``idx_ready`` of any length therefore loses nothing. ``final_done`` is pulsed in the cycle after the last index of
the pass has been written, or after the last flag when that correspondence is an outlier. ``flush`` abandons every
candidate in flight and the final pass, and empties the FIFO.

Clock gating
------------

``lane_active[j]`` is high while lane j has a correspondence in its pipeline, a flag or an abort in its registers,
or a word for it on the distribution bus. ``active`` is high while ``score_ctrl`` holds a post, a candidate, a
fetch, a count, a retire or an index, and while ``final_start``, ``flush`` or ``post_valid`` with ``run`` asks for
work.

The shift and mantissa registers follow the threshold only while the scorer is clocked. The threshold is copied at
RUN entry and the scorer's gate is open through RUN, so they are settled long before the first lane uses them.

Adders
------

The encyclopedia article "Sumador con anticipación de acarreo" (carry-lookahead adder), section "Relación con los
sumadores de prefijo paralelo", compares the classic prefix networks. Brent-Kung takes 2 log2 N - 1 levels with a
fanout of two. Sklansky takes log2 N levels with fanouts that double at every level. Kogge-Stone takes log2 N
levels with a fanout of two and many wiring tracks, and Han-Carlson lies between Kogge-Stone and Brent-Kung. We
chose:

=========================================  ======  ============  ================================================
Adder                                      Width   Kind          Reason
=========================================  ======  ============  ================================================
lane accumulators (two a lane)             38      Brent-Kung    the stage holds only the base mux and the add,
                                                                 so depth is not critical, and fewest cells and
                                                                 tracks matter in 2 x LANES copies
outlier tree                               1 to 4  Sklansky      fewest levels, and at four bits the fanout stays
                                                                 at two
running counts, limit and compare          11, 12  Kogge-Stone   these sit on the count-to-abort path at the
                                                                 center, where only one copy is placed
=========================================  ======  ============  ================================================

The 18x18 multipliers are left to synthesis.

Checks in the RTL
-----------------

- The lane abort register of every lane holds an abort only if the outlier with the same tag stood in a lane
  result register five cycles earlier, which measures the six-register abort path, and every clocked lane takes
  an abort of the center two cycles later (``scorer``).
- A lane drops work only for an abort whose tag is its current candidate's, and only work of that candidate
  (``score_lane``).
- At most one lane flag arrives in a cycle (``outlier_tree``).
- Back-to-back reads go to different banks, every read returns, and a flag is dropped only when its candidate was
  aborted or flushed (``score_ctrl``).
- The broadcast register holds the candidate by the fifth cycle of its first round, and the repeater holds the
  candidate of every first word a lane captures.

Verification
------------

The unit bench ``tests/unit/scorer`` runs the scorer against ``model/score.c`` through DPI, with stand-ins for the
banks (four-cycle reads, at most one access per bank a cycle), the solver (two buffers, reused only after their
release, fetches answered after 1 to 16 cycles) and the terminator. Every unit clock passes a latch-based gate
driven by ``active`` and ``lane_active``, so a missing clock request loses edges. Each done is checked against the
model (matrix, inliers, and for an abort a partial count that some limit gives), posts must release and retire in
order, and the best of each frame must equal the model's, where candidates are scored in order against the best
so far.

================================  ==========================================================================
Test                              Contents
================================  ==========================================================================
``throughput``                    full candidates at N = 1,024, LANES and 5, with every fetch allowed 16 cycles
``abort``                         abort in the last round followed by a better candidate, at N = 5 and 1,024
``random``                        random scenes at N = 1, 5, 37 and 1,024, posts of 0 to 10 candidates, in
                                  half of them with gaps between posts and every fetch taking 16 cycles
``final``                         N = 1,024 all inliers, ``idx_ready`` low for 1,000 cycles and then random
``edges``                         residuals on the threshold, saturated windows and gradients, full-range
                                  values, thresholds 0 to 0xFFFFFFFF, every flag compared
``flush``                         a flush in the middle of a frame, then a final pass
================================  ==========================================================================

All tests pass at LANES = 6, 8 and 10, with six simulator seeds each and once in Verilator. At eight lanes they
also pass from a random and from an all-ones register start. The measured cycles per full-length candidate at
N = 1,024 are:

======  ==================  ============================
LANES   candidate_cycles    candidate_cycles x LANES / N
======  ==================  ============================
6       2,736               16.03
8       2,048               16.00
10      1,648               16.09
======  ==================  ============================

One-round candidates (N = 5 and N = LANES) follow each other every 16 cycles. Each of these faults, put into a copy
of the RTL, made the bench fail:

- a lane acting on an abort of any tag
- no FIFO credit check
- Q >= 0 taken as an outlier
- a wrong saturation value of the residual window or of GS
- a missing ``idx_valid`` in ``active``, or a missing flag in a lane's clock request
- a fetch age rule of 2 or of 31 cycles
- a post without candidates taken while a fetch is outstanding
- a group repeater that passes no abort

Synthesis
---------

We synthesized ``score_lane`` and ``score_ctrl`` (eight lanes) alone with the ASAP7 LVT cells at SS, a 1,250 ps
clock with 40 ps uncertainty and 300 ps input and output delays. Synthesis trades spare time for area, so both
end close to the period by its own layout estimate.

=============  ======  =========  ==================  ====================================
Unit           Cells   Registers  Slack, estimate     Worst slack, ideal wires, no repair
=============  ======  =========  ==================  ====================================
score_lane     3,811   589        +4 ps               -31 ps (operand to product register)
score_ctrl     3,742   1,101      +87 ps              +220 ps
=============  ======  =========  ==================  ====================================

The lane's worst path runs from an operand register, whose bit 0 drives 37 loads before buffering, through the
18x18 multiplier into the product register. A build traded for speed reached a period of 617 ps, so the stage has
room once placement buffers the operand fanout. The whole scorer at eight lanes came to 31,990 cells.

