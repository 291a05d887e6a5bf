Design review
=============

The plan was reviewed twice against the requirements alone, by working concrete cases through it. Each finding
below has its failing case, its severity, the fix taken into the specification, and the test or run that covers it.
Bench runs are named by their plusargs (``test=...``) and unit benches by their folder under ``tests/unit``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - N = 1,024, 8 lanes, best 600. A candidate reaches its 424th outlier in its last round, and the abort lands
       six cycles later in the first round of the next candidate, which has 700 inliers and is lost.
     - High
     - A sequence tag travels with the broadcast, the flags, the count and the abort. A lane ignores an abort
       whose tag is not its current candidate's.
     - ``test=abort`` (cases ``abort_last_round`` at N = 5 and 1,024); tag assertion in ``tests/unit/scorer``
   * - R2
     - Power-up with ``rst_n`` low. Root gates closed by reset leave the queue, solver, lanes and result stream
       without edges, so ``pose_valid``, ``dsp_ready`` and ``dsp_stop`` leave reset unknown.
     - High
     - The synchronized reset is ORed into every root gate enable. The minimum reset length covers the
       synchronizer, the gate latency and the deepest pipeline.
     - ``test=resets``; the four-state power-up simulation ``tests/reset_x`` (``make check-reset-x``)
   * - R3
     - S1 with six candidates is still scoring when S2 with no real root is counted and reaches the maximum, so the
       result depends on the DSP's pace.
     - High
     - Samples retire strictly in order. An empty sample is posted as an empty entry and retires after its
       predecessor.
     - ``test=order`` at two DSP paces against one expected result
   * - R4
     - Two-flit ring packets misframe after a lost flit, a second request while one is outstanding is lost, and a
       write is accepted by logic in reset.
     - High
     - One transaction per 64-bit flit. A request to a busy node or to a domain in reset becomes a retry in the
       same slot. Four-phase crossing handshake.
     - ``test=ring``, ``test=resets``; ``tests/unit/ports``
   * - R5
     - North SRAMs turned to face south run their M4 supply stripes parallel to the M5 straps, so no via lands.
     - High
     - The queue and the store stand upright (MY and R0) facing each other across the solver.
     - Flow through global placement with the supply check; early sign-off on the placed layout
   * - R6
     - A registered ``pose_ready`` makes the east port send each word twice or drop one.
     - High
     - ``pose_ready`` drives the load enable of the output registers directly.
     - East-port protocol checker in every bench run; ``test=stall``
   * - R7
     - At 7 lanes a lane reads bank (j - r) mod 8, and at 10 lanes two lanes read one bank in a cycle. The cell
       estimate left out the thread registers, hold buffers and scan.
     - Medium
     - One read stream of a correspondence a cycle on a registered distribution bus, lanes staggered by a cycle.
       The estimate is corrected.
     - Bank-access assertion in ``tests/unit/scorer`` at 6, 8 and 10 lanes; cell counts in ``runs/``
   * - R8
     - A table write between frames goes to a unit whose clock is gated off, and the store is gated with the
       solver while the scorer needs it.
     - Medium
     - Configuration and the table sit in an ungated block beside the crossing. The store's gate opens for scorer
       fetches too.
     - ``test=ring`` (table change between frames changes the stop count)
   * - R9
     - Ten real roots in five close pairs need 18 or more isolation levels, and full Horner Sturm counts alone take
       about 7,500 issues.
     - Medium
     - Sturm counts from stored quotients, a fixed isolation depth with a stated rule for unseparated roots, and a
       second FMA if the derived worst case exceeds 7,500 cycles.
     - Worst-case derivation in ``solver.rst``; ``test=worst`` prints the solve time
   * - R10
     - Zero or flushed basis matrices give E = 0, which passes every correspondence and wins the frame.
     - Medium
     - Defined signs for NaN and infinity in Sturm counting, a rule for a zero leading coefficient, and assembly
       drops candidates whose largest magnitude is zero, infinite or NaN or whose gw(z) is zero.
     - ``test=degenerate``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The Sturm recurrence run downward from f and f' cancels in FP32. With roots at +-1 to +-3 the second
       remainder at the Cauchy bound 996 is noise, and bisection discards intervals that hold roots. A model with the
       same operation order does not show it.
     - High
     - The recurrence runs upward from the last constant (19 FMAs a count). After an overflow the sign comes from
       the product term. The model's roots are checked against double precision.
     - Double-precision check in ``model/``; ``test=worst``
   * - S2
     - N = 1,024, all inliers, the pose solver holds ``pose_ready`` low for 1,000 cycles in FINAL. About 500
       indices arrive and the index FIFO overflows.
     - High
     - In FINAL the scorer starts a round only when the index FIFO has room for that round's indices and all those
       in flight.
     - ``test=stall``; FINAL stall case in ``tests/unit/scorer``
   * - S3
     - A frame of four correspondences enters RUN, the DSP can't form a sample, and the frame never ends.
     - High
     - With N below 5 RUN is skipped, ``dsp_stop`` stays high and the flagged header goes out alone.
     - ``test=small``
   * - S4
     - After ``dsp_stop`` rises the DSP's next sample either enters the next frame or is discarded while the DSP
       misses a short stop, so old hypotheses reach a new frame.
     - High
     - The DSP answers every rise of ``dsp_stop`` with one end-of-frame marker. The block discards beats until
       the marker and starts the next RUN only after it. ``dsp_stop`` is low in reset, so a reset is a rise too.
     - ``test=resets``, ``test=order``; the bench's DSP model keeps the protocol
   * - S5
     - A compute reset during a register read clears the acknowledge and data, and the ring node sends a normal
       response with zero data.
     - High
     - The response data register is left out of reset and held until the request falls. The minimum compute
       reset covers the whole handshake return.
     - ``test=resets``; ``tests/unit/ports``
   * - S6
     - A threshold write during RUN or FINAL changes the threshold of the running frame, so the header's inlier
       count disagrees with the index list.
     - Medium
     - Threshold and maximum are copied on entering RUN and used until ``pose_last``. Table writes during a frame
       are answered with retry.
     - ``test=ring``; ``tests/unit/frame``
