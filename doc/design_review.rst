Design review
=============

The plan was reviewed twice against the requirements alone, by working concrete cases through it, the signed-off
block and its hand-off once more, then the plan of the 900 MHz grade, and revision 1 last. Each finding below has
its failing case, its severity, the fix taken into the specification, and the test or run that covers it.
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

Closure and hand-off review
---------------------------

A third pass read the signed-off block as a chip's physical design team reads it before taking it, and the
hand-off as the chip's integrator would use it. Runs are those of ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan derived the core from the netlist's area on every run, so a new netlist or an ECO moved the
       outline that the chip plans around.
     - High
     - The core and die are fixed at 204.012 x 127.44 um and 208.332 x 131.76 um. The floorplan stops when the
       netlist after the scan swap needs more than 47% of the core, and the floorplan check holds the absolute size.
     - CI step ``bad_extra_cells`` (600 extra buffers, 47.14%); ``check outline`` in ``make check-floorplan``
   * - C2
     - Both modes held ``scan_en`` by case analysis, so the net to every SE pin and clock gate test enable was timed
       nowhere, and the capture after a shift rested on an untimed net.
     - High
     - ``shift`` leaves ``scan_en`` free with the tester's 4 ns budget, so SI, D, SE and TE paths are all timed.
     - Sign-off's ``slack`` in ``shift``; ``make scan-enable-report`` (run 16)
   * - C3
     - Nothing showed that placement followed the data flow, the density was not derived, and the 10 um kept before
       each macro's pins for its hold buffers was used by no stage.
     - Medium
     - ``make unit-map`` draws the layout by unit with the congestion map and tabulates each unit. Soft keep-outs
       before every macro's pins. The plan derives the density and places the lanes by the data flow, after regions
       that forced the old plan cost a third to two thirds more wire.
     - Run 13
   * - C4
     - 3,676 hold buffers, two thirds on scan hops between registers of different leaf clocks, and about half serving
       endpoints that pass without them.
     - Medium
     - Chains regrouped by leaf clock net after the tree. Hold repaired once after global routing, to zero inside
       and to 10 ps at the ports.
     - Run 12 (``make hold-census``); runs 15 and 16
   * - C5
     - The final worst paths were in no record.
     - Low
     - The run record quotes sign-off's worst paths in each mode, with what limits them.
     - Run 16
   * - C6
     - Figures disagreed across the records, and the cause of run 03's scan failure was not recorded.
     - Low
     - Every figure names the run and the count it comes from; run 03's record holds the scan diagnosis.
     - Runs 01 to 11
   * - C7
     - ``make signoff`` built neither the timing models nor ran a view check.
     - High
     - ``make signoff`` builds every view and runs the view checks and their broken inputs.
     - Run 17
   * - C8
     - The models came from the ``func`` constraints only, so the scan ports had no arcs and the chip could not time
       shift through the block.
     - High
     - Models for ``func`` and ``shift`` at SS and FF.
     - ``check-view-files``
   * - C9
     - Nothing compared the models with the layout's own timing, and the models' insertion delay was the mean over
       all registers, 5.4 ps before the port registers at SS.
     - High
     - ``check-models`` times a top through each model against the flat netlist, port by port. The models' clock
       tree paths are moved to the port registers' mean, and the ports keep 10 ps of hold beyond the chip's own
       clock variation. 98 of 5,092 figures, on ports that fan out to several registers, stayed outside the
       tolerance up to run 18 (C19).
     - ``check-models`` and its broken model (one arc moved by 25 ps)
   * - C10
     - The hand-off SDCs sourced sign-off's helper, and the hand-off SPEF came from the layout tool's extraction,
       which gave 16% more capacitance than sign-off's, so the SDC reloaded 11 ps off sign-off's setup slack.
     - High
     - Resolved SDCs with the reference pins written out, and the hand-off SPEF extracted as sign-off extracts.
     - ``check-handoff-sdc`` and its broken SDC
   * - C11
     - The scan chain definition was a table of our own.
     - Medium
     - A DEF SCANCHAINS file, which the scan shift simulation reads.
     - ``check-scan`` and its three broken DEFs
   * - C12
     - The queue RAM was clocked with its chip enable low in 92% of the workload's cycles, and its view charges
       every edge.
     - Medium
     - The queue RAM has its own clock gate, opened by its chip enable (RTL change after the freeze).
     - ``check-sram-access`` and its broken RTL
   * - C13
     - The power figures disagreed and the integration notes gave none, nor the outline, pins, supply, clocks,
       resets or scan protocol.
     - Medium
     - ``doc/integration.rst`` gives them, its tables generated from one named run.
     - ``make power-table``, ``make integration-tables``
   * - C14
     - No view was committed, so nothing held a rebuild to the released views.
     - Medium
     - ``views/`` holds the LEF, the models, the hand-off SDCs and the scan DEF, each under a ``[[rebuilt]]`` entry.
     - Sign-off's ``rebuilt`` in run 17
   * - C15
     - The ``clk`` pin's net ran 88 um to the root buffer with 1.1 kOhm of wire. The chip's driver saw that
       resistance, which a model's lumped pin capacitance cannot carry, so 2,476 of 5,092 model figures were 2 to
       3 ps off the layout's.
     - Medium
     - Each tree's root buffer is moved to its clock pin after the tree is built.
     - ``check-models``, runs 15 and 16
   * - C16
     - Sign-off picks each clock's reference pin at each corner alone, and the hand-off SDC named one whose late
       arrival at FF lay 1.03 ps from sign-off's pin, so the SDC missed sign-off's worst slack by more than 1 ps.
     - Low
     - The reference pin is chosen from the arrivals read at each corner alone, nearest sign-off's pin at both.
     - ``check-handoff-sdc``, run 16
   * - C17
     - The four surviving control mutants rested on invariants that were argued in the bench notes but tested by
       no run.
     - Medium
     - The bench may not reach inside the block, so the RTL asserts each invariant, and every simulation runs the
       assertions. The netlist is unchanged.
     - ``check-invariants-faults`` (five broken RTLs); run 18
   * - C18
     - The interface document gave ``scan_out`` as 0 in ``func``, but each chain's last flop drives it in every
       mode. The integration notes said that the GDS holds the SRAMs' abstract views, but it holds only their
       boundaries.
     - Low
     - Both statements corrected.
     - Reading of ``doc/interface.rst`` and ``doc/integration.rst``
   * - C19
     - The timing models missed the layout's port timing at 98 of 5,092 figures. The model writer timed the
       inputs of an AO32 that carry one signal as switching together, so the ``ring_in_`` arcs were up to 5.9 ps
       pessimistic for setup and 8.1 ps for hold. It also did not follow a full adder's arc from CON to SN, so
       ``dsp_valid``'s rising setup arc at SS took a lesser register's 9.5 ps where the layout asks 13.5 ps, 4.0 ps
       optimistic.
     - High
     - The writer's session times gate inputs one by one, as sign-off's timer does. Every arc whose worst path
       crosses an output-to-output arc is written from the layout's own timing over the model's axes, and three
       control arcs must agree with the writer's tables within 1 ps.
     - ``check-models`` (all 5,092 within 0.6 ps), ``check model-arcs`` and its shifted control table,
       ``make model-writer-case``; run 19
   * - C20
     - Control mutant 94 moved the first solve's fall of ``dsp_ready`` a cycle early, and no check of the bench
       pinned how long ``dsp_ready`` may stay low, so a DSP could not size its output buffer from the interface.
     - Medium
     - ``doc/interface.rst`` bounds ``dsp_ready``'s low runs at seven cycles until seven samples have been taken
       since ``dsp_stop`` fell, and the DSP source checks it. The RTL is unchanged. Mutant 90's cycle shift stays
       free, as the specification asks no cycle of the stop.
     - Every bench run; ``check-ready-bound-fault``; sign-off's mutants check (17 of 20 control), run 19
   * - C21
     - The power breakdown of release 1.0.1 found the scorer's 288 group repeater flops clocked in every cycle while
       their outputs changed 0.0003 times a clock edge (0.257 mW of clock-pin power at full load), and 1,598
       inferred clock gates of 4 to 7 registers each (0.98 mW). A reading review of the change against the
       requirements and the plan found no functional fault. It showed that the repeaters equal the broadcast
       registers a cycle late only from the first load after reset, which nothing reads before, and that a
       mutant holding the new enable high is the old design, which no bench run can tell apart.
     - Medium
     - The repeaters load only in the cycle after the broadcast registers do. Synthesis builds with a weight on
       power, so one gate serves a whole register. The stuck enable is listed beside mutant 25 as a change of
       clock power only.
     - Every bench run, equivalence and the power check; run 20
   * - C22
     - Hold was repaired on the global-routing estimate and padded endpoints that already passed. On the
       extraction, 637 of the release's 2,121 hold buffers served endpoints that pass by 5 ps or more without them.
     - Low
     - Hold is repaired after detailed routing on sign-off's extraction, only where an endpoint misses, to 3 ps
       inside and the ports' 10 ps.
     - ``make hold-census`` on the extraction; sign-off's slack check, run 20

Review of the 900 MHz grade's plan
----------------------------------

The 900 MHz grade is the same RTL, outline and abstract closed at 1.111 ns (``doc/plan.rst``, Speed grades). Its plan
was read against the grade's limits and the chip's floorplan and clock tree, which release 1.1's macro fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The lane MAC's worst paths, ``product_q`` back to the accumulator, close the accumulate loop, which runs on
       back-to-back cycles. No register can enter it, and one in the product tree would push the lane's dependent
       steps past the 16-cycle round, so a miss there would need a faster adder in the frozen RTL.
     - High
     - No RTL change was needed. The frozen RTL met 1.111 ns at sign-off with the flow's own setup repair, the worst
       path being the lane MAC's at +51.8 ps. The accumulator's Brent-Kung prefix adder was kept, and the Sklansky and
       Han-Carlson forms were not tried.
     - Sign-off's slack check of ``ransac_900``; the path classes at placement and after the tree
       (``make path-classes``); run 21
   * - G2
     - The chip balances its clock tree to the insertion in release 1.1's models, with about 13 ps of hold margin at
       the block's ports. A faster grade whose tree came out 5 to 8 ps earlier, as the first 900 MHz layout did,
       would spend most of that margin.
     - High
     - Insertion is part of the drop-in. Each grade's trunk pays the difference back with its root buffer and an
       entry buffer, the ring clock's trunk is built by the flow, and the repair stage sizes the port registers'
       leaves to the tree's mean. Each grade's models and hand-off SDCs must give the earliest, latest and mean
       insertion of both clocks at SS and FF within 5 ps of release 1.1's.
     - ``make check-dropin`` and its moved pin and shifted insertion in ``check-faults``; runs 21 and 26
   * - G3
     - Half of 1,111 ps is 555.5 ps, and the ports without a neighbour's budget must give the outside at least the
       limits' 0.556 ns.
     - Low
     - The grade block rounds the half period up, to 556 ps outside and 555 ps inside.
     - Sign-off's sdc check against ``signoff/ransac_900.limits.toml``
   * - G4
     - A drop-in check that read its reference from ``views/`` would follow any rebuilt view, so a moved pin or
       insertion would pass once the views were published again.
     - Medium
     - The pin map and the clock insertion of record are committed files, written once from commit cb784e1's views
       by ``make dropin-record``, which no build calls. A change to them is a change to the chip's floorplan.
     - ``make check-dropin``; the records' headers
   * - G5
     - Release 1.1 (commit cb784e1) predates the grade's locked limits, so ``signoff lock`` on that commit reports
       ``signoff/ransac_900.limits.toml`` missing.
     - Low
     - None in that commit. The README says so, and release 1.1 stays buildable from it.
     - README, Status

Review of revision 1
--------------------

Revision 1 adds the CANDIDATES, ABORTED and REVISION registers (the interface specification, section Registers) to
both grades by a functional ECO on their routed layouts. The review read the register definitions against the RTL,
the frame model and the ECO flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - N = 5, best_inliers 3 (limit 2), a candidate with outliers only at correspondences 3 and 4. The scorer and
       the frame model abort it at its last correspondence, but the first wording of ABORTED counted only
       candidates that reached the limit before their last correspondence.
     - Medium
     - ABORTED counts the candidates whose outliers reach the limit at or before their last correspondence. The
       limit holds every earlier candidate's result, which the block applies before the next candidate's first
       compare, so the count follows from the inputs and the frame model gives it exactly.
     - ``test=abort`` reads ABORTED after each frame (9 of 14 candidates at N = 5, 8 of 10 at N = 1,024), and
       every other run after each of its frames; sign-off's bench on ``ransac_eco1``, commit 0eeac52
   * - E2
     - No top-level run reaches saturation. The longest frame scores 58 candidates, so counts that stop at 65,535
       are never tested at the top level.
     - Medium
     - The counters are in ``frame_stats``, a module of their own, whose unit bench crosses 65,535 with a frame
       end in the same cycle.
     - ``tests/unit/frame_stats`` (seed 1 passes on commit 1700cb4); sign-off's mutants on the ECO levels
   * - E3
     - Revision 1 adds 86 registers at the configuration registers (synthesis of ``frame_stats`` alone, commit
       dd959be). Hung on one leaf of the unchanged clock tree, they would overload that buffer and move the
       insertion of every register behind it.
     - High
     - New leaf buffers clock the ECO's registers, behind one tap on the tree above the configuration registers'
       branch (E11). The clock tree leaves the frozen keep list of the ECO levels' sign-off, with the reason stated
       there.
     - The drop-in check (800 MHz revision 1: 24 insertion figures within 1.6 ps of the record) and setup and
       hold at SS and FF in sign-off on both ECO levels, run 22
   * - E4
     - A repair that upsizes a cell of the frozen layout can need more width than its row has free beside it, so
       a neighbour would have to move.
     - Medium
     - Timing is repaired by buffers in free sites. A cell is resized only where its row has room.
     - Sign-off's frozen placement check and the goals cells_moved = 0 and cells_resized = 0 on both ECO levels,
       run 22. The first trial moved two cells of the 900 MHz layout by a site, which the check caught.
   * - E5
     - The ECO's repair round ran only where a slack was negative, so it held the ECO's own paths to 0 ps while the
       grade's hold repair holds its paths to ``hold_margin`` (3 ps) inside the block and ``port_hold_margin`` at
       the ports. On ``ransac_900_eco1`` (run 22) the level's worst hold, +1.2 ps at FF in func and shift, was a scan
       stitch that the ECO made (``u_scorer.u_lane[2].u_mac_1.product_mode[0]`` to
       ``u_config.u_frame_stats.group_tag[3]/SI``), against +2.0 ps for the grade.
     - Medium
     - The repair step measures the paths through the ECO's cells, and from and to its registers and clock gates,
       on the layout as sign-off extracts it, with the grade's margins, and repairs the new nets in up to three
       rounds until they hold. Each buffer is listed with its place and loads. The clock leaves of the ECO hang on
       a tap above the configuration registers' branch, so that the grade's own paths keep their hold (E11).
     - The repair step of run 23: the ECO's worst hold went from -26.7 to +5.4 ps at 800 MHz (30 buffers) and from
       -24.5 to +7.5 ps at 900 MHz (28 buffers), and the flow's worst hold over all paths came out at 2.79 and
       2.11 ps against the grades' 2.85 and 2.11 ps. Sign-off of both ECO levels, run 23.
   * - E6
     - The ECO's synthesis left ``frame_stats`` ungated, so its 86 registers took the clock every cycle. Idle
       standard-cell power rose from 5.1% to 6.1% of full load at 800 MHz and from 0.594 to 0.730 mW at 900 MHz
       (run 22), while the block is specified with clock gating throughout.
     - Low
     - The ECO is mapped with the grades' clock gating. Its gates are ECO cells with their test enable on the scan
       enable, as the grade's own gates, on leaf buffers behind a tap above the configuration registers' branch. A
       gate of more than 16 registers is split into copies on the same enable. Sign-off's equivalence proves the
       gates as enables.
     - The idle and full-load power checks and the drop-in check on both ECO levels, run 23.
   * - E7
     - The first ``frame_stats`` held one finished sample. A second sample that finished while the first still waited
       for its count overwrote it, and an assertion declared that order illegal on a timing argument (a sample
       finishes at least a scoring round after the one before, which retires and is counted sooner) that was never
       proved. The top-level bench never left a sample behind two uncounted retirements, and a sample finishing
       between a stop and the flush while another waited was not settled. In silicon CANDIDATES and ABORTED would
       lose the overwritten sample without any sign.
     - Medium
     - ``frame_stats`` holds every sample that can still be owed a count, with no assumption on the timing of
       finishes, retirements and counts. A sample's counts are kept under its retire slot until it retires. The
       scorer's retire queue has eight slots and frees one only at its retirement, so eight entries suffice.
       Each retirement then enters a queue of retirements waiting for their count, as zero for a sample without
       candidates. The terminator's pending count is 4 bits and its own assertion keeps it below 16, so 15 entries
       suffice, and the queue is indexed by that count. The assertions now fire only where a frozen unit would be
       past its capacity. In a synthesis of ``frame_stats`` alone with the project's script at 1.25 ns, the module
       grows from 86 to 256 registers and from 377 to 1,165 cells (54.6 to 157.4 um2, commit 86b27b5 against
       47f6000). The ECO's own targets in sign-off, set for the first patch (480 cells added, 690 nets rerouted),
       were derived again from run 23's layouts.
     - ``tests/unit/frame_stats`` cases waiting retirements, full depth (15 waiting with eight finished samples),
       close before flush, close before run_start and out of order, and the random driver without the one-group
       rule (seeds 1 to 5 pass on commit 9cf37fe). The first ``frame_stats`` is kept as the broken copy
       ``stats_one_group`` and fails four of the five cases and the random part. Sign-off's bench on
       ``ransac_eco1`` passes on commit 9cf37fe (lock, design and bench, 16 of 16 bench items). The layout is run 23.
   * - E8
     - The ``ransac_900_eco1`` comparison of run 22 says that the level's sign-off report judged DEF ccec4d9d05d9,
       the base's, and not the compared DEF 36cbcc2608f2. An ECO level's report lists the base's final DEF as its
       [frozen] start beside its own, and the comparison took the first path that ended in ``final/ransac.def``.
       A report of another DEF only changed that sentence, and the base's report was named by a path outside the
       checkout.
     - Medium
     - The comparison reads the level's own DEF path from ``[files] def`` of the sign-off configuration that the
       report names, and the [frozen] start apart from it. It stops on a report of another level, of another DEF,
       or of an ECO started from another base DEF. Every source is named by its path in the checkout, and a report
       kept elsewhere by the path where sign-off writes it, with its SHA-256.
     - ``make check-eco-compare-fault`` in CI, on the case that ``tests/cases/eco_compare`` writes, a report that
       lists the base's DEF under the level's own path. Run 23 writes the comparison blocks again.
   * - E9
     - On ``ransac_900_eco1`` (run 22) the hand-off SDC gives a worst func FF setup slack of 241.5 ps against
       sign-off's 242.6 ps. The path runs from ``dsp_valid`` to the enable of ``clockgate$_202``, and its input
       delay counts from the reference pin. Sign-off's pin at FF (``u_scorer.u_ctrl.done_matrix[131]$_DFFE_PP_``)
       arrives late at 167.60 ps and the hand-off's (``u_solver.u_threads.word[9][3][9]$_DFFE_PP_``) at
       168.67 ps, 1.07 ps apart. Every other delay of the path agrees, and sign-off's own constraints read into
       the same session give 242.6 ps. Sign-off picks another register at SS (``u_solver.collect[13]$_DFFE_PP_``),
       and no register lies within 1 ps of both picks in early and late arrival (1.15 ps at best, 0.62 ps on
       ``ransac_900``). The ECO's 86 registers moved the mean arrival by 0.3 ps at SS and 0.1 ps at FF, and
       sign-off's picks at both corners changed.
     - Low
     - The timer keeps one reference pin for each port and clock edge, so a port cannot count its -max delay from
       one pin and its -min delay from another, and a line with a second pin replaces the first, even with
       ``-add_delay``. The hand-off SDC is therefore written for each mode and corner (``ransac_func_ss.sdc`` to
       ``ransac_shift_ff.sdc``), each in a session with that corner alone, where the constraints' helper picks
       sign-off's own pin. Each timing model is timed from the SDC of its mode and corner, and the chip loads each
       model with that SDC (``doc/integration.rst``). This changes the hand-off views of all four levels after
       release 1.3; their models came out unchanged.
     - ``check-handoff-sdc`` on all four levels of run 24's layouts (run 25): every one of the eight worst slacks
       equals sign-off's, against gaps of up to 0.90 ps with one SDC a mode (run 24). Run 22's failing layout is
       no longer built, so the fix was not run on it.
   * - E10
     - Run 22 signed off ``ransac_eco1`` after a first recording run was ended by the out-of-memory killer, and the
       hand-off SDC check and the view, drop-in, invariant and ready-bound broken inputs were not run again on the
       level after its passing sign-off.
     - Low
     - Every own check, view check and broken input runs on each ECO level after its passing sign-off, one sign-off
       at a time.
     - Run 23 on both ECO levels, and run 24, the release run of release 1.3, on all four levels.
   * - E11
     - On release 1.4's revision 1 layouts the ECO's three clock leaves hung on the configuration registers' branch
       and added 5.9 fF to it (800 MHz, from 20.5 to 26.3 fF on ``clknet_leaf_21_clk``). Sign-off at FF then clocked
       the branch's registers 5.7 ps later (``u_config.u_req_sync.meta`` at 161.1 ps against the grade's 155.4 ps),
       and the shift-mode hold path into that synchronizer from ``u_ring_node.cfg_req`` fell from +6.4 to +1.0 ps,
       the level's worst, against the grade's +2.5 ps. The new registers, a leaf and a gate below the branch, were
       clocked 272.5 to 323.3 ps at SS against a mean of 262.6 ps, which raised the clock skew from 31.8 to 70.9 ps
       and moved the mean insertion, and with it the port budgets, by 1.3 ps.
     - Medium
     - The gates' leaves hang on one tap buffer on the tree two buffers above the anchor's leaf buffer, beside the
       tree buffer there and of its cell, so that the gated registers sit behind as many stages from that net as
       the branch's own registers, and the tree gains one input where it had three. The eight ungated registers
       hang on a leaf of their own, fed from the tap by one more buffer in place of a gate's stage
       (``flow/functional_eco.tcl``, CLOCK LEAVES).
     - Run 28 at 800 MHz: the synchronizer path holds at +3.1 ps (the branch's registers at 159.4 ps), the level's
       worst hold at FF is +2.5 ps as the grade's, the new registers are clocked 234.1 to 262.8 ps at SS, the clock
       skew is 39.5 ps, the mean insertion at SS is 0.2 ps from the grade's, and the repair round took 7 hold
       buffers where it took 25. At 900 MHz the skew is 26.7 ps against 72.5 ps (grade 22.9 ps), with 6 repair
       buffers where there were 24. With the tap alone, the ungated registers were clocked 45 ps before the mean
       and the skew was 58.2 and 42.4 ps.
