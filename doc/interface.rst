Uppsala-RANSAC interface
========================

The ``ransac`` macro has four streaming ports and a register ring. The feature matcher loads correspondences on the
west port, the DSP sends minimal samples on the north port and takes a stop signal back, and the pose solver takes
the result on the east port. These three run on ``clk`` at 800 MHz. The register ring on the south edge runs on
``ring_clk`` at 100 MHz, asynchronous to ``clk``, and reaches the configuration and status registers.

Ports
-----

==================  ===  =====  ============  =============================================
Name                Dir  Width  Clock         Meaning
==================  ===  =====  ============  =============================================
``clk``             in   1                    compute clock, 1.25 ns
``rst_n``           in   1      async         compute reset, active low
``ring_clk``        in   1                    ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``      in   1      async         ring reset, active low
``scan_en``         in   1      static        scan shift enable, 0 in functional mode
``scan_in``         in   8                    scan chain inputs, unused in functional mode
``scan_out``        out  8                    chain outputs, toggle in functional mode
``corr_valid``      in   1      ``clk``       a correspondence is offered
``corr_ready``      out  1      ``clk``       the block takes the offered correspondence
``corr_data``       in   64     ``clk``       correspondence
``corr_last``       in   1      ``clk``       last correspondence of the frame
``dsp_valid``       in   1      ``clk``       a sample beat is offered
``dsp_ready``       out  1      ``clk``       the block takes the offered beat
``dsp_data``        in   64     ``clk``       sample beat
``dsp_last``        in   1      ``clk``       last beat of a sample, or a marker
``dsp_stop``        out  1      ``clk``       the DSP must end its sample and send a marker
``pose_valid``      out  1      ``clk``       a result word is offered
``pose_ready``      in   1      ``clk``       the pose solver takes the offered word
``pose_data``       out  32     ``clk``       result word
``pose_last``       out  1      ``clk``       last word of the frame's result
``ring_in_valid``   in   1      ``ring_clk``  a flit arrives
``ring_in_data``    in   64     ``ring_clk``  incoming flit
``ring_out_valid``  out  1      ``ring_clk``  a flit leaves
``ring_out_data``   out  64     ``ring_clk``  outgoing flit
==================  ===  =====  ============  =============================================

Every output comes straight from a register, and every input goes to a register next to its pin. The west and
north ports are receivers with a registered ready. A transfer takes place at a rising edge of ``clk`` at which both
valid and ready are 1. A sender must keep valid and its data steady until the transfer, and ready may rise and fall
at any cycle. On the east port the block is the sender. The output registers load when ``pose_ready`` is 1 or
``pose_valid`` is 0, so ``pose_valid`` can rise while ``pose_ready`` is 0. A word stays on ``pose_data`` until it is
taken and is never sent twice.

Frame
-----

A frame runs through these phases, which ``STATUS`` reports:

===== ========== ==============================================================================
Code  Phase      What happens
===== ========== ==============================================================================
0     IDLE       waiting for the first correspondence
1     LOAD       correspondences arrive until ``corr_last``
2     SYNC       waiting for the DSP's end-of-frame marker
3     RUN        samples are solved and scored, ``dsp_stop`` is 0
4     DRAIN      the stop has been raised and work in flight is dropped
5     FINAL      the best candidate is scored again and its inliers are sent
6     RESULT     the result is sent, up to ``pose_last``
===== ========== ==============================================================================

A frame with fewer than five correspondences goes from LOAD to RESULT and sends the header alone with NO_CANDIDATE.

Correspondence port
-------------------

A correspondence is 64 bits, ``{y2, x2, y1, x1}`` from bit 63 down, each a signed Q2.13 number in 16 bits. The k-th
correspondence of a frame (k from 0) gets index k, which is the index that the result reports.

- ``corr_ready`` is 0 in reset and 1 from the first cycle after reset.
- The word with ``corr_last`` = 1 ends the set. ``corr_ready`` falls in the cycle after that transfer and stays 0
  until the frame ends. It rises again two cycles after both
  ``pose_last`` has been taken and the final pass has read the last correspondence. The pass reads the set in
  ceil(N / 6) rounds of 16 cycles, so ``corr_ready`` rises at most 16 ceil(N / 6) + ((N - 1) mod 6) - 7 cycles
  after ``pose_last`` is taken (2,732 at N = 1,024).
- N is the number of words in the set. Words beyond the 1,024th are taken and discarded until ``corr_last``. N is
  then 1,024 and the OVERFLOW flag is set in the header and in ``STATUS``.
- The port takes one word every cycle while ``corr_ready`` is 1.

DSP port
--------

A sample is 36 beats. Beat 0 is a header and beats 1 to 35 carry 70 FP32 words, two a beat.

============ ==================================================================================
Bits         Header beat
============ ==================================================================================
[63:48]      zero
[47:32]      sample tag, not interpreted
[31:1]       zero
[0]          MARKER, 0 in a sample
============ ==================================================================================

Word w (0 to 69) is in beat 1 + w/2, in bits [31:0] for even w and [63:32] for odd w. The words are f0 to f10
(w0 to w10, coefficient of z^i), gx0 to gx7, gy0 to gy7, gw0 to gw6, then X, Y, Z and W row-major (w34 to w69).
``dsp_last`` is 1 on beat 35 and on no other beat of a sample.

The end-of-frame marker is a single beat with ``dsp_last`` = 1 and the header layout above with MARKER = 1. The
block recognizes a marker only at the start of a sample, that is after a beat with ``dsp_last`` or after reset, and
only with bits [63:48] and [31:1] zero. After a compute reset the next beat is taken as the start of a sample, so a
DSP that was in the middle of a sample when the reset came must not end it with a beat that matches the marker
layout, whether it cuts the sample short or completes it.

Stop and marker
~~~~~~~~~~~~~~~

``dsp_stop`` tells the DSP when it may send samples:

- ``dsp_stop`` is 0 in reset and 1 from the first cycle after reset.
- The DSP answers every rise of ``dsp_stop`` by ending its current sample, either complete or cut short with
  ``dsp_last``, and then sending exactly one marker.
- While ``dsp_stop`` is 1 and the marker has not arrived, ``dsp_ready`` is 1 and every beat is taken and discarded
  without any framing check.
- ``dsp_ready`` falls one cycle after the marker is taken, so at most one further beat can be taken, and it is
  discarded. ``dsp_ready`` then stays 0 until ``dsp_stop`` falls.
- ``dsp_stop`` falls when the frame enters RUN, which needs a marker taken since the last rise of ``dsp_stop``,
  that is at a transfer at which ``dsp_stop`` is 1. ``dsp_ready`` rises in the same cycle.
- ``dsp_stop`` rises when the frame stops. Samples queued or partly received at that point are dropped.
- A frame with fewer than five correspondences never lowers ``dsp_stop``.

During RUN the block queues up to seven complete samples. ``dsp_ready`` is 1 while the two-entry input buffer is
empty or drains in that cycle. With seven samples queued, at most two beats of the eighth are taken until the solver
releases a slot.

Until seven complete samples (beats with ``dsp_last``) have been taken since ``dsp_stop`` fell, ``dsp_ready`` is
never 0 for more than seven cycles in a row. In that time no slot is full, so the buffer waits only for the
solver's reads of the queue memory. By the RTL, the longest run of them is the six reads with which a solve loads
its sample, and ``dsp_ready`` rises again one cycle after they end. A DSP may size its output buffer to this
bound. The testbench checks it at the port in every run. Later in RUN, with seven samples queued, ``dsp_ready`` can stay 0 until a slot
is released.

The cycles at which the solver reads a sample and releases its slot, and so where ``dsp_ready`` falls within a
sample and in which cycle ``dsp_stop`` rises at the end of RUN, follow the solver's progress. The block promises
no cycle for them beyond the bounds above, as the specification asks for none.

Framing
~~~~~~~

During RUN every beat is checked against the sample layout. A sample is kept only if it has exactly 36 beats, MARKER
is 0 in beat 0 and ``dsp_last`` is 1 on beat 35 alone. The checks are made beat by beat:

- beat 0 with MARKER = 1 (a marker during RUN included),
- ``dsp_last`` on any beat before beat 35,
- beat 35 without ``dsp_last``.

Each of these is one framing error. The beats of the broken sample up to and including the next beat with
``dsp_last`` are dropped, and ``FRAME_ERRORS`` counts one. When the failing beat itself has ``dsp_last``, only the
beats up to it are dropped. The next beat starts a new sample.

Beats discarded while a stop is pending are never checked. This includes up to two beats taken during RUN that
still wait in the input buffer when the frame stops, as behind seven queued samples. A marker among them is
neither a framing error nor the answer to the stop. A broken sample that the DSP sends after the stop decision may
therefore be counted or not, depending on how far the DSP had got. Cases that check ``FRAME_ERRORS`` place their
broken samples well before the stop.

Pose port
---------

The result of a frame is a header word, five matrix words and then the inlier indices, two to a word.

=========== =======================================================================================
Word        Contents
=========== =======================================================================================
0           [31:16] inlier count, [15:3] zero, [2] STOP_BY_MAXIMUM, [1] OVERFLOW, [0] NO_CANDIDATE
1 to 4      word k = {E[2k-1], E[2k-2]}
5           {16'h0000, E[8]}
6 on        {index[2m+1], index[2m]} as 16-bit halves, ascending, 10-bit indices zero-extended
=========== =======================================================================================

E[i] is element i of the essential matrix, row-major, in signed Q1.14 (1.0 = 16384). With an odd inlier count the
high half of the last word is 16'hFFFF. ``pose_last`` marks the final word. A frame without a candidate sends the
header alone with NO_CANDIDATE = 1, an inlier count of 0 and ``pose_last``. ``pose_valid`` is 0 in reset.

Register ring
-------------

The ring carries one 64-bit flit in each ``ring_clk`` cycle in which ``ring_in_valid`` is 1. Every flit is one whole
transaction.

========= ==============================================================================
Bits      Field
========= ==============================================================================
[63:62]   operation: 0 read request, 1 write request, 2 response, 3 retry
[61:56]   node id, 5 for this block
[55:48]   tag, returned unchanged
[47:32]   register address, in 32-bit words
[31:0]    write data, read data in a response, zero in the response to a write
========= ==============================================================================

The node behaves as follows:

- A flit that is not a request to node 5 leaves on ``ring_out_data`` exactly one ``ring_clk`` cycle later, unchanged.
  Responses and retries that carry node id 5 are forwarded like any other flit.
- A request to node 5 is taken when the node is idle and the compute domain is out of reset. Its slot then leaves
  empty. The node is idle when it has no request outstanding, no response waiting for a slot, and the acknowledge of
  its previous request has returned.
- A request to node 5 that is not taken leaves one cycle later in the same slot as a retry: operation 3, the same node
  id, tag and address, and data 0.
- When the access is done the node puts a response (operation 2, node id 5, the request's tag and address) into
  the next empty slot, that is the next cycle in which ``ring_in_valid`` is 0.
- A TABLE write that reaches the registers between RUN entry and the end of the frame is refused there. Its answer
  comes in the response slot with operation 3 and data 0, and the master treats it like a retry.
- A normal response, to a read or a write of any register and to a refused TABLE write alike, is on
  ``ring_out_data`` at the earliest after the fourth ``ring_clk`` edge after the edge that took its request.
- A request that arrives at the second edge after the edge that put the response on ``ring_out_data``, or later, is
  taken. One at the first edge is retried if the response left at its earliest, and taken if the response had
  waited for an empty slot. A master that sends requests back to back gets retries in between, and must send each
  retried request again.
- A response waits for an empty slot. A master must therefore leave empty slots, because on a ring that is full in
  every cycle the node retries every request and never answers the one it holds.
- ``ring_out_valid`` is 0 while the ring reset is active, and flits that arrive then are dropped.

The ring input and output share one register, since a flit leaves one cycle after it arrives. The only logic in
front of it is the decode of operation and node id and the select between a passing flit, a retry and a response,
which fits easily in the 6 ns left after the 4 ns input budget.

Registers
---------

================ ====================== ====== ============ ===================================================
Address          Name                   Access Reset        Meaning
================ ====================== ====== ============ ===================================================
0x0000           ID                     RO     0x52414E53   constant
0x0001           THRESHOLD              RW     0x00004000   Sampson threshold t, unsigned (``scoring.rst``)
0x0002           MAX_SAMPLES            RW     500          [15:0] maximum samples a frame, 0 acts as 1
0x0003           STATUS                 RO     0            [2:0] phase, [8] OVERFLOW of the latest set, from
                                                            the end of its load
0x0004           SAMPLES_DONE           RO     0            [15:0] samples retired in the last frame
0x0005           BEST_INLIERS           RO     0            [10:0] inlier count of the last frame's result
0x0006           FRAME_ERRORS           RO     0            [15:0] framing errors, saturating
0x0007           DROPPED                RO     0            [15:0] candidates dropped by assembly, saturating
0x0008           FRAMES                 RO     0            [15:0] frames completed, wrapping
0x0009           SOLVE_CYCLES           RO     0            [15:0] longest solve of one sample in the last frame
0x000A           CANDIDATES             RO     0            [15:0] candidates scored in the last frame,
                                                            saturating (revision 1)
0x000B           ABORTED                RO     0            [15:0] of those, candidates aborted, saturating
                                                            (revision 1)
0x000C           REVISION               RO     1            [7:0] macro revision (revision 1)
0x0020 + i       TABLE[i], i = 0 to 31  RW     see below    [15:0] required sample count for ratio bin i
================ ====================== ====== ============ ===================================================

Revision 1 of the macro adds CANDIDATES, ABORTED and REVISION. The base macros of releases 1.0 to 1.2 leave these
three addresses unmapped, so they read 0 there, and a REVISION of 0 identifies them.

- Bits not listed read as 0. A write to an RW register stores the listed bits and ignores the rest.
- A write to an RO register or to an unmapped address is ignored and answered with a normal response. A read of an
  unmapped address returns 0.
- MAX_SAMPLES reads back as written. The frame uses 1 where the register holds 0.
- SOLVE_CYCLES counts ``clk`` cycles from the solver taking a sample to its post, waits for a free candidate buffer
  left out, over the samples posted in the frame. It reads 0 after a frame in which no sample was posted.
- SAMPLES_DONE, BEST_INLIERS, FRAMES, SOLVE_CYCLES, CANDIDATES and ABORTED change at the end of a frame, a few
  ``clk`` cycles after ``pose_last`` is taken. STATUS shows the phase at the time of the access.
- CANDIDATES counts the candidates scored for the samples counted in SAMPLES_DONE. A candidate dropped by assembly
  (DROPPED) is never scored, and candidates flushed at the stop and the final pass are not counted.
- ABORTED counts those of them whose outliers reached the abort limit N - best_inliers at or before their last
  correspondence, where best_inliers holds the result of every earlier candidate of the frame and a limit of 0
  never aborts (Scoring, section Candidates, tags and the abort). ABORTED is therefore fixed by the frame's inputs
  and equals the aborts that the frame model counts.
- FRAME_ERRORS and DROPPED count from the last compute reset and stop at 65535. A test of one frame reads them before
  and after it.
- THRESHOLD and MAX_SAMPLES are copied at RUN entry, and the frame uses the copies until it ends. A write during a
  frame is taken at once and applies from the next frame.
- The terminator reads TABLE during RUN. A write to TABLE between RUN entry and the end of the frame is refused with
  a retry and has no effect.

Required sample table
~~~~~~~~~~~~~~~~~~~~~

The terminator looks up TABLE[i] with i = min(31, floor(32 best / N)) after each retired sample. The reset values
are the number of samples that give 99% confidence of one all-inlier five-point sample at inlier ratio w = i/32,
k = ceil(ln(0.01) / ln(1 - w^5)), clamped to 65535, and TABLE[0] = 65535. They are generated by
``tests/unit/ports/table_reset.py``, which also checks them against the RTL.

====== ======= ====== ======= ====== ======= ====== =======
i      TABLE   i      TABLE   i      TABLE   i      TABLE
====== ======= ====== ======= ====== ======= ====== =======
0      65535   8      4714    16     146     24     17
1      65535   9      2615    17     107     25     14
2      65535   10     1543    18     80      26     11
3      65535   11     958     19     61      27     9
4      65535   12     619     20     46      28     7
5      49446   13     414     21     36      29     5
6      19870   14     286     22     28      30     4
7      9192    15     202     23     22      31     3
====== ======= ====== ======= ====== ======= ====== =======

Errors
------

====================================================== =============================================================
Error                                                  Outcome
====================================================== =============================================================
framing error on the DSP port                          the broken sample is dropped, FRAME_ERRORS counts one
more than 1,024 correspondences                        the excess is discarded, N = 1,024, OVERFLOW in the header
                                                       and STATUS[8]
fewer than 5 correspondences                           no RUN, header alone with NO_CANDIDATE, ``dsp_stop`` stays 1
degenerate candidate                                   dropped by assembly, DROPPED counts one (``solver.rst``)
unmapped register address                              read returns 0, write ignored, normal response
request while the node is busy                         retry in the same slot
request during a compute reset                         retry in the same slot
TABLE write between RUN entry and the end of the frame retry as the response, table unchanged
====================================================== =============================================================

Resets
------

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring node. Both are asynchronous at the pin and pass a
two-flop synchronizer in their own domain, so each takes effect two or three edges of its clock after the pin falls
and ends two or three edges after the pin rises. All logic behind them uses synchronous reset, and the compute reset
is ORed into the enable of every root clock gate so that gated units see edges while in reset. After power-up the
outputs may hold any value until the reset has acted. They show their reset values from the second edge after the
synchronized reset rises, at most five edges after the pin falls.

Compute reset
~~~~~~~~~~~~~

A compute reset alone clears the whole ``clk`` domain, configuration and table included, and drops the frame in
progress. While it lasts:

- ``corr_ready``, ``dsp_ready``, ``dsp_stop`` and ``pose_valid`` are 0,
- the ring node keeps forwarding flits, and answers every request to node 5 with a retry until about three
  ``ring_clk`` cycles after the reset ends.

After the reset the matcher must offer the frame's correspondences again from the first, and the DSP answers the
rise of ``dsp_stop`` as after any stop. A register read that was being answered when the reset came gets either a
retry or a normal response with the value read before the reset, never a value cleared by it. A write in flight
gets either a retry or a normal response. In the second case it took effect before the reset and was then cleared.

Ring reset
~~~~~~~~~~

A ring reset alone clears only the ring node. The frame, the configuration and the status registers are kept. A
request taken before the reset gets no response, and its write may or may not have taken effect, so the master
repeats it. The first request after the reset ends is taken normally.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset pin must stay low long enough to clear every clock, pipeline and handshake behind it. The synchronized
reset lasts as many edges as the pin was low, give or take one. The crossing between the ring node and the registers
is a four-phase request and acknowledge handshake with a two-flop synchronizer in each direction, and its return
sets both lengths.

A compute reset must last until the ring node has seen it, dropped its request and the fall has crossed back, so
that the registers never take a request after the reset that the node has already answered. In ``clk`` cycles of
1.25 ns:

============================================================================  ======
Step                                                                          Cycles
============================================================================  ======
reset seen by the ring node, two flops and one phase of ``ring_clk`` (30 ns)  24
request low crosses into the ``clk`` domain                                   3
release uncertainty of the synchronizer                                       1
total                                                                         28
============================================================================  ======

The root clock gates pass their first edge one cycle after the synchronized reset rises. The longest pipeline in the
block is the 16-cycle scoring round, which the frame's flush also covers, so both fit well inside these 28 cycles
and the crossing return sets the length. ``rst_n`` must stay low for at least 48 ``clk`` cycles (60 ns), which
leaves 20 cycles of margin.

A ring reset must last until the acknowledge of an answered request has fallen and the fall has passed the node's
synchronizer. In ``ring_clk`` cycles of 10 ns:

======================================================================  ======
Step                                                                    Cycles
======================================================================  ======
the request falls, the registers drop their acknowledge within 6.25 ns  1
acknowledge low through the node's two flops                            2
release uncertainty of the synchronizer                                 1
total                                                                   4
======================================================================  ======

``ring_rst_n`` must stay low for at least 8 ``ring_clk`` cycles (80 ns). Both resets together each keep their own
minimum length, and their order is free.

Requests that meet
------------------

=============================================== ===============================================================
Requests                                        Outcome
=============================================== ===============================================================
two requests to node 5 in flight                one outstanding, the other gets a retry in its slot
write of THRESHOLD or MAX_SAMPLES and RUN entry the value in the register in the RUN entry cycle is used.
                                                A write whose response arrived before the frame's first
                                                correspondence was offered always applies to that frame
TABLE write and RUN entry                       the same rule. A write performed from RUN entry on is refused
TABLE write from RUN to RESULT                   retry, table unchanged
TABLE read during a frame                       the current value
STATUS read during a frame                      the phase in the cycle of the access
compute reset during a ring access              retry, or the response with data from before the reset
ring reset during a ring access                 no response, write may or may not have taken effect
compute reset during a west or north transfer   the transfer is lost, the port is not ready until reset ends
ring reset during a frame                       the frame continues
stop and a sample in the input buffer           the sample is dropped
``corr_last`` and compute reset in one cycle    the frame is lost, the set is offered again
status read as a frame ends                     the old or the new values, order free
FRAME_ERRORS read as a framing error is counted the old or the new count, order free
=============================================== ===============================================================
