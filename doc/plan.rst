Uppsala-RANSAC specification
============================

Uppsala-RANSAC is the RANSAC essential-matrix verifier of the visual odometry chip. It is one flat ASAP7 macro,
``ransac``, closed at 800 MHz at SS, 0.63 V, 100 C. Each frame the feature matcher loads up to 1,024
correspondences, the vector DSP streams minimal samples, and the block solves each sample for up to ten candidate
essential matrices, scores every candidate against all correspondences and stops the DSP once the best candidate
has enough support. A final pass sends the best matrix and its inlier indices to the pose solver. The chip has one
verifier. It runs in a burst each frame and idles for the rest of the frame.

This document is the plan. The behaviour seen at the ports and registers is specified in ``interface.rst``, the
arithmetic in ``arithmetic.rst``, the solver in ``solver.rst``, the scoring lanes in ``scoring.rst`` and the frame
control in ``frame.rst``. Integration notes are in ``integration.rst`` and the review of this plan in
``design_review.rst``.

Frame flow
----------

- LOAD. Correspondences arrive on the west port and are written to the eight banks, correspondence k at bank
  k mod 8, address k div 8. ``corr_last`` ends the set and fixes N (1 to 1,024).
- RUN. ``dsp_stop`` falls once the DSP has answered the previous stop with its end-of-frame marker. Samples queue in
  the 256x64 SRAM. The solver takes one whole sample at a time and writes its candidates to the 128x64 store. The
  scorer broadcasts one candidate at a time to the lanes.
- Counting. Samples retire strictly in arrival order. After each retirement the terminator looks up the required
  sample count for the best inlier ratio in a 32-entry table. When the count or the configured maximum is reached,
  ``dsp_stop`` rises and later samples are dropped, including any already solved. The decision depends only on the
  data, never on the DSP's pace, so the model predicts it exactly.
- FINAL. The best candidate is scored once more with no abort, and its inlier indices stream out in ascending
  order. The frame ends with ``pose_last``.

A frame with fewer than five correspondences skips RUN and sends a flagged header alone, because the DSP can't form
a minimal sample from it.

Units
-----

=====================  ==========================================================================  ===========
Unit                   Contents                                                                    Est. cells
=====================  ==========================================================================  ===========
``score_lane`` x 6     16-cycle Sampson test, two 18x18 multiply-accumulate units, own candidate     3,500 each
``fp_fma``             FP32 fused multiply-add, RNE, flush to zero, 4 stages, one issue a cycle     6,000
``solver``             sequencer, thread registers, reciprocal seeds, Sturm counting, assembly      9,000
``score_ctrl``         candidate fetch and broadcast, read stream, outlier tree, abort              2,000
``terminator``         best candidate, sample counter, ratio index, stop                            1,000
port units             ``corr_loader``, ``corr_banks``, ``sample_queue``, ``result_stream``          2,000
ring and registers     ``ring_node``, ``config_regs``, crossing, 32-entry table                     3,000
=====================  ==========================================================================  ===========

The plan estimated about 51,000 cells from synthesis at eight lanes, with roughly 10% more from placement repair,
hold buffers at the SRAM inputs and scan. LANES (6 to 10) is set after the first synthesis and placement to bring
the placed count nearest 50,000. Counted after global placement and repair, with tap cells and SRAMs left out,
eight lanes placed 56,732 standard cells (run 01) and six placed 49,903 (run 02), so LANES is 6
(``runs/01_lane_count.rst``). They include 1,804 and 1,648 tie cells on the test enables of inferred clock gates,
which the scan swap has removed since run 08. The RTL frozen at 241c7e3 placed 48,416 (run 09) and its routed
layout held 52,437 standard cells without fill, decap and tap cells. The current RTL places 47,559 and routes
49,929 (run 20, ``make check-cells``), and synthesis gives 44,400 standard cells (sign-off's count in run 20).

SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrappers (``sram_128x64``, ``sram_256x64``,
``clock_gate``, ``sync_2ff``, ``reset_sync``). The macros are the kit's ``fakeram7_128x64`` (nine) and
``fakeram_256x64`` (one), with our own simulation models in ``sim/``.

Memories
--------

=====================  =========  ==========================================================================
Instance               Macro      Use
=====================  =========  ==========================================================================
``u_banks.u_bank[k]``  128x64     correspondences 8a + k, eight banks
``u_queue_ram``        256x64     seven sample slots of 36 beats, inside ``u_queue``
``u_store``            128x64     Sturm sequence and two buffers of ten candidates
=====================  =========  ==========================================================================

Throughput
----------

Each lane takes a correspondence every 16 cycles, so scoring one candidate takes ceil(N / LANES) rounds of 16
cycles, 2,736 cycles at N = 1,024 and six lanes (16.03 cycles a correspondence in each lane). Each lane starts the next candidate in the round after its last
one, with no bubble. The solver finishes any sample within 8,192 cycles, derived in ``solver.rst``. The solver works
on sample s+1 while the lanes score sample s, so at N = 1,024 a sample with four candidates keeps both busy.

Clocks, resets and modes
------------------------

==============  ==============  ============================================================  ===============
Clock           Port            ``func``                                                      ``shift``
==============  ==============  ============================================================  ===============
``clk``         ``clk``         1.25 or 1.111 ns, setup uncertainty 40 ps, hold 8 ps          10 ns
``ring_clk``    ``ring_clk``    10 ns, asynchronous to ``clk``, uncertainty 300 ps and 10 ps  10 ns, in phase
==============  ==============  ============================================================  ===============

Setup is closed at SS, 0.63 V, 100 C and hold at SS and FF, both with 5% on-chip variation on cells and nets. In
``shift`` both clocks come from the tester in phase and are timed together, ``scan_en`` is 1, and chains cross
domains through lockup latches. Crossings in ``func`` are bounded by set_max_delay -ignore_clock_latency of one
``clk`` period, with no clock groups.

Both resets are active low, asynchronous at the port and synchronized by ``reset_sync`` in their own domain. All
logic uses synchronous reset, because ASAP7 scan flops have none. The synchronized reset is ORed into the enable of
every root clock gate, so gated units see clock edges while in reset. A compute reset alone clears the whole ``clk``
domain, configuration included, and the ring node answers requests with retry until it ends. A ring reset alone
clears only the ring node. The crossing uses a four-phase request and acknowledge handshake, so a reset on either
side returns both sides to idle. The minimum reset lengths are derived in ``interface.rst``.

Clock gating and scan
---------------------

Root clock gates near the clock entry switch the sample queue, the solver, the 128x64 store (open for solver work
and for scorer fetches), each lane, each bank, the scorer with the terminator, and the result stream. Synthesis
infers finer gates from the register enables, one gate for each register, with a weight on power. The scorer's
group repeaters load only in the cycle after the broadcast registers take a candidate, so they sit behind such a
gate too. The configuration block runs on the free clock. With no frame in progress only the frame
controller, the crossings, the ring node and the trunk to the gates toggle, which keeps idle standard-cell power
under 15% of full-load power.

The root gates add insertion delay ahead of the SRAM and lane registers. The tree is built with the gated branches
balanced against the port registers. The SRAM clock pins stay on the tree builder's own macro tree, because hanging
them on the register tree made the skew worse (``runs/05_clock_tree.rst``).

The ring clock's trunk is built by the flow, not by the tree builder. A root buffer at the ``ring_clk`` pin drives
the ring node's three clock gates and a two-buffer branch to its ten free-running registers, and the tree builder
adds only the leaves behind the gates, so every ring register is three cells from the pin. Left to itself, the tree
builder put a buffer level above the gates on one netlist and not on another, 21 ps of insertion.

Scan uses eight chains, balanced within one flop, stitched by placement after global placement. Once the clock
tree stands, each run of 48 flops along a chain is regrouped by leaf clock net, latest arrival first, so that few
hops pass to a register clocked later than the one before it, and hold repair leaves the chains alone. ``scan_en``
drives every clock gate's test enable and gets its own buffer tree, and it is timed in ``shift`` against the
tester's 4 ns budget. ASAP7 scan flops give only QN, so the chain definition records each inversion.

Floorplan
---------

The outline is a rectangle with width 1.6 times height, sized for 47% utilization from the netlist at RTL freeze:
core area = (cell area after scan insertion + macro area) / 0.47. The plan's estimate was 6,500 um2 of cells and
3,952 um2 of macros (nine 16.72 x 21.6 um and one 16.72 x 42 um), giving a core of about 22,240 um2, or 188 x 118 um.

The RTL is frozen at commit 241c7e3. Its netlist at six lanes has 8,260.5 um2 of cells after the scan flops are
swapped in (run 09 in ``runs/``, the same figure as run 02), so

- core area = (8,260.5 + 3,952.6) / 0.47 = 25,985 um2,
- height = sqrt(25,985 / 1.6) = 127.44 um, width = 1.6 x 127.44 = 204.01 um,
- die = core plus a 2.16 um margin on each side, 208.33 x 131.76 um.

From the freeze on, the core and die stay at these figures, which ``flow/settings.tcl`` holds. The floorplan stops
when a netlist needs more than 47% of that core, and a later RTL change needs a reason from a report, a review or a
failing test. Since the freeze the RTL has changed twice in its logic. Commit a3d4a89 gives the queue RAM its own
clock gate, after the SRAM access count found it clocked with its chip enable low in 92% of the workload's cycles
(``runs/14_queue_gate_signoff.rst``). Its netlist fills 46.97% of the fixed core. Commit 8e547e2 adds assertions
only, and synthesis gives the same netlist byte for byte. Commit 9c09c14 loads the scorer's group repeaters only in
the cycle after the broadcast registers take a candidate, after the power breakdown of release 1.0.1 found their 288
flops clocked in every cycle while holding their value (``runs/20_release_1_1.rst``). With synthesis weighting
power, its netlist fills 45.88% of the core.

- Banks 0 to 3 stand in a column on the west edge (MY, pins facing east), banks 4 to 7 in a column on the east edge
  (R0, pins facing west), each column with its registered read mux.
- Every lane reads both bank columns: lane j takes correspondences j, j + 6, j + 12 and so on, and correspondence k
  lies in bank k mod 8. The data reaches the lanes only through the column read muxes, the center register and the
  distribution bus register of ``score_ctrl``, so the lanes have no reason to stand beside the columns. The placer
  sets the two lane groups by their wiring to that bus, their candidate repeaters and the outlier tree, and
  ``score_ctrl``, the tree and the terminator lie between the groups. Regions that held the lane groups and the
  center units to fixed places lengthened the placed wires by a third to two thirds and missed setup at placement,
  so they are not used (``runs/13_placement_by_unit.rst``). Holding the registers of ``score_ctrl`` midway
  between the lane groups brought it to within 6 um of equidistant, for 9% more placed wire and 29 ps less setup
  slack in the same kind of trial, and is not used either.
- The solver's 3,290 um2 of cells need about 5,300 um2 at the placement density, far more than the 40 um channel
  between the queue RAM and the store, so the solver spreads from that channel over much of the north half.
- The loader and the west column's mux registers sit beside the west column. The east column's write registers
  sit with the loader, which feeds them, and its read registers toward the center register, so the long wires of
  that column run between those registers and the east banks. The write data toggles twice as often before a
  column register as after it (65,404 against 32,805 toggles of the 64 east bits in the workload), because each
  column takes every other group of four writes, so the long wire belongs after the register. Registers held
  beside the east column, in a placement trial on the netlist of release 1.0.1, lengthened the write wires by
  3% and lost 10 ps of setup.
- Every macro's pin side faces a strip 3 um deep (``pin_side_channel``) beyond its 1 um halo, which is a soft
  blockage. Global placement puts no logic there, so that the hold buffers of the SRAM inputs find room next to
  the pins after hold repair. A hard blockage would keep those buffers out as well, and a partial or hard one fails
  the placement check over the fixed taps and end caps that lie in the strip. The depth is derived below.
- The sample queue and the store stand upright on the north edge, the queue west of center (MY, pins facing east)
  and the store east of center (R0, pins facing west), with the solver and the DSP port registers between them. No
  macro is turned by 90 degrees, because that would run its M4 supply stripes parallel to the M5 straps.
- Each macro's pin side has a channel wide enough for the hold buffers on its inputs, and channels between macros
  are at least 5 um. Macros are flush with the core edge, so no short row is left without taps.
- The ring node, the reset synchronizers and the clock entry sit at the south center, the configuration block west
  of them. ``result_stream`` sits between the lanes and the east edge, where its output registers drive the
  ``pose_`` pins in the channels of the east column. Port pins lie in the channels between macros on their edge.

The four-bank columns are 4 x 21.6 + 3 x 5 = 101.4 um tall, which fits the 127.44 um core height.

The pin-side strips are sized for the hold buffers at the SRAM inputs. Those inputs need about 50 ps of hold,
about five HB1xp67 cells of 0.058 um2 each. A bank has 73 inputs, so its worst case is 73 x 5 x 0.058 = 21.3 um2.
A strip 3 um deep before a 21.6 um bank holds 64.8 um2, three times that, and leaves room for the logic that
repair and legalization move in. The run 12 trial held 328 buffers (21.5 um2) at the inputs of all ten macros
together, and the final layout of commit 2819170 has 326 hold buffers inside the strips. The pins lie on M4 at the macro edge and are reached over the 1 um halo, so pin access needs no more
room. The floorplan check fails a placed layout whose strips are missing or more than 40% filled with logic.

The placement density follows from the room that global placement has. Of the 25,999 um2 core, the macros take
3,953 um2, their 1 um halos about 770 um2 and the pin-side strips 3 x 236.4 = 709 um2, which leaves about
20,570 um2 for 8,260 um2 of cells after scan, an average of 40%. A target density of 0.62, about 1.5 times that
average, lets the placer pack connected logic while every bin keeps 38% for what comes after placement: the clock
tree, the hold buffers, the repair growth (the routed cell area of run 09 was 7% over the netlist's) and the M2 and
M3 tracks. The placed layout of commit 2819170 (``3_place.def`` bbb3f6d2) routes globally with no overflow and
454,370 um of wire. Over the 67,574 GCells outside the macros the demand has a median of 54%, a 99th percentile of
83% and one GCell at 100% (``make unit-map``).

Power grid and IR drop
----------------------

Signals route on M2 to M7. M1 and M2 carry the rails, M5 and M6 the standard-cell straps, M8 and M9 the block mesh,
and the block's supply pins are on M9. The M5 straps cross the SRAMs' M4 supply pins. M6 and M8 both run
horizontally, so vertical M7 straps (0.544 um at a 10 um pitch) join them, with vias only where two layers cross. Static IR drop stays within
3% of the supply on each rail, with 1.5 mW assumed for each SRAM macro.

Timing budgets at the ports
---------------------------

=====  ==============================  ====================  ====================================
Edge   Ports                           Budget                Neighbour
=====  ==============================  ====================  ====================================
West   ``corr_*``                      560 ps in and out     feature matcher, adjacent
North  ``dsp_*``                       680 ps in and out     DSP, across the DSP's memories
East   ``pose_*``                      500 ps in and out     pose solver
South  ``ring_in_*``, ``ring_out_*``   4 ns on ``ring_clk``  register ring
=====  ==============================  ====================  ====================================

Every output comes straight from a register next to its pin, and every input goes to a register next to its pin.
On the east port ``pose_ready`` drives the load enable of the output registers directly, leaving about 710 ps of the
1.25 ns period after the 500 ps budget.

Cells and Vt
------------

LVT is the main flavour. SLVT is used only on critical paths, at most 32% of cells.

Speed grades
------------

The block comes in two grades of the same RTL, outline, pin map and abstract: 800 MHz, release 1.1's macro, and
900 MHz, a drop-in for it. The flow takes the grade from ``GRADE`` and keeps every difference between the grades in
one block of ``flow/settings.tcl``. Sign-off judges each grade with its own configuration and locked limits
(``signoff/ransac.toml``, ``signoff/ransac_900.toml``). Between the grades only the period of ``clk`` in ``func``,
the budget of the ports without a neighbour's budget (half a period) and the bound on the crossings change. The
neighbours' budgets stay in picoseconds, since their own delays do not follow our clock. ``ring_clk``, scan shift,
the uncertainties, 5% OCV, the outline, IR drop, the layers and the cell ceiling are the same.

Period budget of a register-to-register path and of the ports at SS, in ps:

==============================================  ===========  ===========
Budget                                          800 MHz      900 MHz
==============================================  ===========  ===========
Period of ``clk``                               1,250        1,111
Setup uncertainty                               40           40
Left for clock-to-Q, logic, setup time and OCV  1,210        1,071
Crossing bound (``clk`` and ``ring_clk``)       1,250        1,111
Other ports: outside and inside                 625 and 625  556 and 555
West ``corr_``: outside 560, inside             690          551
North ``dsp_``: outside 680, inside             570          431
East ``pose_``: outside 500, inside             750          611
==============================================  ===========  ===========

Half of 1,111 ps is 555.5 ps. The grade gives the outside the rounded-up 556 ps that its limits ask for, and keeps
555 ps inside. Every port is registered next to its pin, so the inside share holds a pin wire, a buffer and a
register's setup or clock-to-output. The tightest, the north edge's 431 ps, met by 148 ps after the 900 MHz tree
(run 21).

The longest paths set the grade. Release 1.1's power-weighted netlist met 1.25 ns with +130 ps before setup slack was
spent on power, so its longest register-to-register paths took about 1.12 ns of the period with its uncertainty, 9 ps
more than 1.111 ns holds. Synthesis for the 900 MHz grade maps the same RTL against 1.111 ns, and the flow's setup
repair closes the rest. The worst paths at 900 MHz are the lane MACs' (``product_mode`` and the operands into the
accumulator, 28 to 29 stages) and the solver's FMA (29 stages), at +50 and +57 ps at placement with ideal clocks and
+33 and +36 ps after the tree, where their launching registers are clocked 37 and 41 ps after the capturing ones.
The accumulate loop runs on back-to-back cycles, so no register can enter it (``doc/design_review.rst``, G1).

Vt plan. LVT is the main flavour at both grades, and synthesis and setup repair put SLVT only on the cones that miss,
within 32% of cells: 1.1% at 800 MHz (run 20) and 4.9% at 900 MHz (run 21).

Skew plan. The tree is built balanced, with its trees behind the clock gates, and the chip balances its own tree to
the insertion that the timing models give. So both grades keep release 1.1's insertion within 5 ps at SS and FF,
earliest, latest and mean, and build no useful skew: a leaf moved for the MACs' 37 ps would move the earliest or
latest insertion that the chip depends on. Each grade sets the root buffer of ``clk`` and an entry buffer ahead of
it for its own netlist's tree (``flow/settings.tcl``). At 800 MHz the tree came out 4 to 7 ps earlier than release
1.1's, and an SLVT entry buffer ahead of a BUFx16f root buffer pays that back on the trunk. At 900 MHz it came out
later at SS and earlier at FF, and a BUFx24 root, whose sharper edge gains more at SS, brings both within the
window. The port registers, whose insertion the models give, drift a few ps off the tree's mean in routing, so the
repair stage on the routed layout sizes the leaf buffers that clock them back to the mean on the extraction.
After the tree, setup repair spends the slack beyond 20 ps on power at both grades, and hold repair keeps 40 ps of
setup slack on the paths that it delays.

Revision 1: functional ECO
--------------------------

Revision 1 adds the frame statistics registers (CANDIDATES, ABORTED, REVISION, ``doc/interface.rst``) to both
grades as a functional ECO on their routed layouts. The frozen design's RTL, bench, constraints and flow stay as
they are, so ``make`` still rebuilds both base layouts (final DEFs 90a8be5c and ccec4d9d). The change is two patches
in ``eco/`` that make applies to copies in ``build/eco1/src``, and one script, ``flow/functional_eco.tcl``, that
serves both grades. ``make GRADE=800 ECO=eco1`` and ``make GRADE=900 ECO=eco1`` build the levels ``ransac_eco1``
and ``ransac_900_eco1``.

The patch puts the counters in ``frame_stats`` at the configuration registers. It reads signals that the scorer and
the terminator already hold in registers (a candidate done, its abort flag, its sample's retire slot, a sample
retired and its slot, the retirements waiting, the counted retirement, the frame's end), and its read data joins the
read data register's input by an OR gate, since the new addresses read 0 through the old multiplexer. A sample's
counts are kept under its retire slot until it retires (eight slots, the scorer's retire queue), and then in a queue
of retirements waiting for their count (15 entries, the terminator's pending count), so every order of finishes,
retirements and counts that these units allow is counted exactly (``doc/design_review.rst``, E7). Synthesis of the
whole patched RTL with the base's library, Vt rules, clock gating and settings is the reference that sign-off proves
the ECO's netlist against.

The ECO's cells come from a second synthesis of the patched RTL with the same settings that keeps ``frame_stats``
whole. ``scripts/eco_patch.py`` copies the module's cells, its 25 clock gates among them, and the logic that feeds
its ports, traced back to registers that the routed layout holds under the same names: about 960 cells with 256
registers. The script then works on a copy of the grade's routed database:

- Fill comes out, and every cell of the grade's layout is held fixed. Each new cell starts at the mean of the pins it
  connects to and is legalized into free sites. A register's output is tapped from the copy behind its buffers
  nearest the configuration registers, so the grade's own nets gain one short load each.
- The new registers are scan cells behind their clock gates, whose test enable is the scan enable as at the grade's
  own gates. A gate of more than 16 registers is split into copies on the same enable. The gates hang on three new
  leaf buffers of the branch driver's cell, at most 12 gates each, beside the leaf of ``u_config.captured``, an
  ungated register of the configuration registers' branch. The leaves hang on one tap buffer on the tree two
  buffers above that leaf, beside the tree buffer there and of its cell, so that the new registers sit behind as
  many stages from that net as the branch's own registers and the tree's net gains one input. The eight ungated
  registers hang on a leaf of their own among them, fed from the tap by one more buffer in place of a clock gate's
  stage. The tree's own cells stay where they are. The scan enable comes from one buffer fed from the nearest copy
  of ``scan_en`` and 12 leaf buffers.
- The eight chains each take 32 new registers, so they stay within one register of each other. Each chain's run goes
  in after the chain's ``clk`` register nearest the run, between two buffers that keep the long scan wires off the
  functional nets. The chain table follows.
- Only nets whose pins changed lose their wires. Incremental global routing and detailed routing wire them, fill
  goes back into the sites that no ECO cell took, and the layout is extracted as sign-off extracts it.
- The paths through the ECO's cells, and from and to its registers and gates, are then held to the grade's margins
  (``hold_margin`` inside, ``port_hold_margin`` at the ports, no setup miss, no slew or load miss). Each repair round
  adds buffers on the new nets only, with every other net and cell held, resizes no cell of the grade's layout, and
  is routed and extracted again, for up to three rounds. The buffers are listed in ``layout/eco_repair_buffers.tsv``.

The gated registers are clocked a gate later than the branch's own registers, about 50 ps after the mean of all
registers at SS, so the scan stitches into them need hold buffers: the first repair round added 30 at 800 MHz and 28 at 900 MHz
(run 23). The base layouts hold no spare cells, so this ECO changes the base layers. A later metal-only change needs
spare cells designed into a new base.

Verification
------------

The specification and the C model in ``model/`` come first. The model plays the DSP, computing real five-point
samples from synthetic scenes with noise and outliers, and gives the expected results that the testbench reads from
``tests/cases``. The self-checking testbench in ``tb/`` is written from this specification and the interface
document, independently of the RTL. Its sustained workload run prints the throughput figures and gives the activity for power, and a
separate idle run gives the idle activity.
