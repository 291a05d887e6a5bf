Frame control
=============

Three units run a frame around the solver and the scorer. ``frame_ctrl`` steps through the phases, holds the DSP
stopped outside RUN and keeps the frame's copies of the configuration. ``terminator`` keeps the best candidate,
counts the retired samples and decides the stop. ``result_stream`` sends the result words on the east port. The top
``ransac`` connects every unit and owns the root clock gates. The C model of a whole frame is ``model/frame.c``.

Phases
------

``frame_ctrl`` runs on the free clock. Its phase register is the one that ``STATUS[2:0]`` shows.

===== ========== ============================================= ===============================================
Code  Phase      Entered when                                  Left when
===== ========== ============================================= ===============================================
0     IDLE       reset, or the end of a frame                  the loader writes the first bank word
1     LOAD       first bank write                              ``load_done``, to SYNC, or to RESULT for N < 5
2     SYNC       ``load_done`` with N >= 5                     a marker has been taken since the last stop
                                                               rise
3     RUN        marker seen in SYNC                           the terminator pulses ``stop``
4     DRAIN      ``stop``                                      16 cycles of ``flush`` have passed
5     FINAL      end of DRAIN with a best candidate            ``final_done``, to RESULT, or to IDLE when
                                                               ``pose_last`` has been taken
6     RESULT     ``final_done`` before ``pose_last`` is taken, the word with ``pose_last`` is taken
                 DRAIN without a best, or N < 5
===== ========== ============================================= ===============================================

The frame ends for the registers when the word with ``pose_last`` is taken. ``frame_done`` is the result stream's
``sent`` pulse, so SAMPLES_DONE, BEST_INLIERS and FRAMES change in the cycle after that, and ``frame_busy`` falls.
The phase returns to IDLE only once the final pass has ended as well, because the last inlier can leave before the
pass has read every correspondence, and the banks must not take the next frame while the pass still reads them.

``load_allow`` is high in IDLE and LOAD and falls in the cycle of ``load_done``, so the loader takes no word of the
next frame before the phase is back in IDLE.

At RUN entry we copy THRESHOLD and MAX_SAMPLES into ``threshold`` and ``max_samples``, pulse ``run_start`` and
lower ``stop_req``. The copies feed the scorer and the terminator until the next RUN entry, so a write during RUN,
FINAL or RESULT applies from the next frame. ``frame_busy`` is high from RUN entry until ``pose_last`` is taken and
makes ``config_regs`` refuse table writes.

On ``stop`` we raise ``stop_req`` and hold ``flush`` for 16 cycles, one scoring round, so that bank reads and lane
rounds already in flight are dropped with the queued samples. The DSP drain itself goes on in the background.
``sample_queue`` discards beats until the marker, and the next frame waits for that marker in SYNC.

DSP synchronisation
~~~~~~~~~~~~~~~~~~~

``stop_req`` is 1 from reset, so ``dsp_stop`` rises in the first cycle after a compute reset. ``frame_ctrl`` keeps a
marker flag that is cleared by reset and at RUN entry, and set by ``marker_seen`` only while ``stop_req`` is 1. SYNC
waits for the flag. ``sample_queue`` raises ``marker_seen`` only for a marker that was taken at the port while
``dsp_stop`` was 1, because each entry of its two-entry input buffer keeps the value of ``dsp_stop`` at the beat's
transfer. A marker consumed while the DSP was running, one still in the buffer when the stop comes included,
therefore never starts the next RUN.

Fewer than five correspondences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With N < 5, ``load_done`` sends the frame straight to RESULT. ``stop_req`` stays 1, ``run_start`` is pulsed once
to clear the terminator, and the result is the header alone with NO_CANDIDATE and ``pose_last``. SAMPLES_DONE and
BEST_INLIERS then read 0 for that frame.

Counting
--------

The scorer sends ``done_valid`` for every finished candidate and ``retire`` once for every post, in post order, one
cycle after the post's last ``done_valid``. A ``done_valid`` and a ``retire`` in the same cycle are taken as the
candidate first.

- A candidate replaces the best only when it was not aborted and has strictly more inliers, so ties keep the
  earlier candidate. The best starts at 0 inliers and no matrix at each ``run_start``.
- Every retirement adds one to ``samples_done``. With the best B after that sample, the terminator looks up
  TABLE[i] with i = min(31, floor(32 B / N)).
- The frame stops at the first retirement with ``samples_done`` >= TABLE[i] or ``samples_done`` >= ``max_samples``.
  STOP_BY_MAXIMUM is set when the maximum was reached and the table count was not.
- After the stop every later ``done_valid`` and ``retire`` is ignored until the next ``run_start``. A candidate
  that finishes in the cycle of the stopping decision belongs to a later sample and is ignored too.

We find i without a divider. A new best starts a restoring division of 32 B by N, one quotient bit a cycle from
bit 4 down. Five quotient bits saturate at 31, which is exactly the clamp for B = N. The index register then drives
``table_index``, and the next cycle the terminator registers ``table_value``, because the table is a 32-way mux in
``config_regs`` at the south of the block. The critical step is a 17-bit subtract and a mux.

Retirements wait in a counter until the index and the table entry match the current best, and one is decided a
cycle. A retirement right after a new best is therefore decided at most 7 cycles after its ``retire`` pulse, and
otherwise in the next cycle. The decision must see exactly the candidates up to its sample, so a better candidate
must not finish while a retirement waits. In the scorer a non-aborted candidate finishes at least one round (16
cycles) after the candidate before it, and the assertion ``no_overtaking`` in the terminator checks the rule in
every simulation.

Result stream
-------------

``result_start`` comes at the end of DRAIN together with ``final_start``, or alone when there is no candidate. The
sequencer pushes the header, then the matrix words from ``best_matrix``, then pairs the indices from the scorer's
``idx_valid``/``idx_ready`` stream.

=========== =======================================================================================
Word        Contents
=========== =======================================================================================
0           [31:16] inlier count, [15:3] zero, [2] STOP_BY_MAXIMUM, [1] OVERFLOW, [0] NO_CANDIDATE
1 to 4      {E[2k-1], E[2k-2]} for word k
5           {16'h0000, E[8]}
6 on        {index[2m+1], index[2m]}, ascending, 16'hFFFF in the high half after an odd last index
=========== =======================================================================================

A frame with a best of B inliers sends 6 + ceil(B / 2) words, at most 518 at B = 1,024. The index count is B
itself, because the final pass scores the same matrix against the same data, so ``pose_last`` goes on the word that
holds index B - 1 without waiting for ``final_done``. A frame without a candidate sends the header alone.

The words pass through a two-entry buffer into the output registers. ``pose_ready`` drives the load enable of the
output registers and the read side of the buffer directly, so a word is held until it is taken and moves on in the
cycle it is taken. The sequencer and ``idx_ready`` look only at the registered buffer count, which keeps
``pose_ready`` out of everything else. ``sent`` pulses one cycle after the last word is taken.

Clock gates
-----------

The root gates sit in the top. Every enable carries the synchronised reset ``rst``, so the gated units see edges in
reset, and ``scan_en`` drives every gate's test enable. The configuration block, the ring node, the loader, the
bank control and ``frame_ctrl`` run on the free clocks.

======================= ====================================== =================================================
Gate                    Clocks                                 Enable
======================= ====================================== =================================================
``u_queue_gate``        ``u_queue``                            queue ``active`` | ``rst``
``u_solver_gate``       ``u_solver``                           solver ``active`` | ``sq_avail`` |
                                                               ``post_release`` | ``flush`` | ``rst``
``u_store_gate``        ``u_store``                            ``store_ce`` | ``rst``
``u_score_gate``        ``u_scorer``, ``u_terminator``         scorer ``active`` | ``run`` | ``run_start`` |
                                                               ``rst``
``g_lane_gate[j]``      lane j of ``u_scorer``                 ``lane_active[j]`` | ``rst``
``g_bank_gate[k]``      bank k of ``u_banks``                  ``bank_active[k]`` | ``rst``
``u_result_gate``       ``u_result``                           result ``active`` | ``result_start`` | ``rst``
======================= ====================================== =================================================

The terminator has no request of its own. The scorer gate stays open through RUN, which covers the terminator's
division and decisions and the one-cycle ``stop`` pulse, and ``run_start`` opens it for the clearing pulse of a
frame with N < 5. The result stream keeps ``active`` high while ``pose_valid`` is 1, because a word taken at an edge
that the gate blocked would be sent twice.

The other requests between units (``post_valid``, ``cand_rd_req``, ``final_start``, ``idx_ready`` and the pulses
that a unit sends) are already part of the receiving or sending unit's own ``active``, so the top does not repeat
them. With no frame in progress and the marker taken, every root gate is closed. In the bench's idle run the queue,
solver, store, scorer, lane 0, bank 0 and result clocks gave no edge after the first 100 us.

Frame model
-----------

``frame_run`` takes the correspondences as offered, the DSP beats with their last flags and the configuration
(threshold, maximum and table), and computes the words and last flags on the pose port, ``samples_done``, the best
inlier count and the header flags. It calls ``solver_solve`` for every valid sample and ``score_candidate`` with an
abort limit of N - B for every candidate, in order, and once more without an abort for the final pass. It refuses a
stream that ends inside a sample, a stream that holds an end-of-frame marker, and a stream that runs out before the
stop.

``frame_expect`` (``model/frame_expect.c``) reads ``corr.hex``, ``dsp.hex`` and ``config.hex`` of a case folder and
writes ``expect.hex`` and ``meta.hex``. The dropped candidates (line 6) and framing errors (line 7) of ``meta.hex``
count the samples up to and including the one that stopped the frame. The block can count more, because the solver
may have solved, and the queue may have checked, later samples before the stop. ``frame_expect`` prints those later
counts, so a bench that reads DROPPED or FRAME_ERRORS can bound them, and cases that check them exactly keep their
degenerate and broken samples before the stop.

Tests
-----

The unit benches in ``tests/unit/frame`` run with ``make -C tests/unit/frame``. They call the C model through DPI
for the ratio index and the header.

- ``model_check.c`` runs the frame model with stand-ins for the solver and the scorer: N < 5, framing errors before
  and after the stop, a table stop, a maximum stop with an odd inlier count and overflow, a maximum of 0, both
  limits met at once, ties and refused streams.
- ``terminator_tb`` plays frames of samples and candidates at a tight pace (a retirement in the cycle of its last
  candidate, empty samples retiring on consecutive cycles) and at a slow pace, and compares both with a reference.
  This covers in-order retirement and a stop that depends only on the data, including an empty sample after six
  full candidates at the stop count.
- ``result_stream_tb`` runs the unit behind a model of its root gate under random and long-stalling ``pose_ready``
  and checks every word taken, with no duplicate, no loss and no word withdrawn or changed before it is taken.
- ``frame_tb`` runs ``frame_ctrl``, the terminator and the result stream together: the marker rule after reset,
  after a stop and with a marker during RUN, writes of THRESHOLD and MAX_SAMPLES during RUN and FINAL, N < 5 with
  ``stop_req`` held high, and a frame without a candidate.
