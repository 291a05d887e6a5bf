Own checks
==========

Sign-off judges the function, timing, layout and power of the macro, but a few targets of the specification are
measured by nobody else. We cover them with seven short checks of our own, each a make target, and the views with
the view checks and the drop-in check. Every check ends with
one line, ``check NAME: pass (...)`` or ``check NAME: FAIL (...)``, and exits non-zero on the second. A check that
cannot run, because a file, a section of a report or a line of a log is missing, fails in the same way and never
passes quietly. ``tools/README.rst`` names the simulator and the layout tool behind each target, and
``tools/checks.mk`` holds their command lines.

``make -k check-own`` runs all seven. ``make check-faults`` then shows each check failing once on a broken input.

=====================  =======================================  ==========================================================
Target                 Runs on                                  Passes when
=====================  =======================================  ==========================================================
``check-idle``         layout netlist and DEF, bench activity   idle standard-cell power is at most 15% of full load
``check-vt``           layout DEF                               SLVT cells are at most 32% of standard cells
``check-cells``        layout DEF, ``LANES``                    no lane count in 6 to 10 brings the cells nearer to 50,000
``check-reset-x``      RTL, then the synthesized netlist        no control output is unknown after the resets
``check-scan``         layout netlist and scan DEF              each of the eight chains shifts as the DEF defines
``check-abort``        scorer unit bench at 6, 8 and 10 lanes   the worst abort latency is at most 6 cycles
``check-sram-access``  RTL workload run with an access monitor  no SRAM is clocked or enabled without an access
=====================  =======================================  ==========================================================

The layout is the routed one (``build/ransac/final``) once the flow has made it, and the placed one
(``build/ransac/layout/3_place.*``) before that. Each result names the file it was measured on.

Standard cells
--------------

Both counts read the COMPONENTS section of the DEF. Macros (``fakeram*``) are not standard cells. Fill, decap and
tap cells (``FILLER*``, ``DECAP*``, ``TAPCELL*``, the LEF classes CORE SPACER and CORE WELLTAP) have no logic and
are left out, as in the ``placed_cells`` figure of sign-off. Everything else counts once, including clock buffers,
clock gates, tie cells, hold buffers and lockup latches.

Vt mix
~~~~~~

A cell is SLVT when its master ends in ``_ASAP7_75t_SL``. The share is taken by count, not by area, and must not
exceed 32%.

Cell count
~~~~~~~~~~

The placed count is a sizing figure, so the check reports it with its deviation from the plan of 50,000 and fails
only when the lane count was set wrongly. One lane is taken as 3,500 cells, the estimate of the plan. The check
passes when the count lies within 1,750 cells of 50,000, because one lane more or fewer would then not bring it
closer. Further out, it passes only when ``LANES`` already stands at the end of the range 6 to 10 in the direction
that would help. Otherwise it fails and names the lane count that would be nearer.

Idle power
----------

The testbench (``design.json`` names its files) runs on the layout's netlist in four states, without cell delays,
with the kit's cell models. The platform ships RVT models only, so ``scripts/cell_models.py`` writes run-time
copies under the LVT and SLVT names into ``build/ransac/checks/cells``. The copies give each flop and latch output
10 ps, so that a register clocked late through the tree never takes the value launched on the same edge.

- Idle activity comes from ``+test=idle``, from the time the bench prints as ``idle from 93.1 ns`` to the end of
  the run. A first run finds that time and a second records the activity, so the power-up sequence is left out.
  The simulator takes the start in ticks, so the check converts the time with the ``TIMESCALE`` of the first run's
  activity file (1 ps). A missing time or time scale fails the check.
- Full-load activity comes from the whole ``+test=workload`` run, the same run and window as the sign-off power
  figure.

The simulator records the activity of each net. In the flat netlist the timer takes activity by cell pin, so
``scripts/saif_pins.py`` gives every pin the activity of its net, using the NETS section of the DEF. It fails when
fewer than 95% of the cell pins get a value.

``scripts/idle_power.tcl`` then reads the typical-corner Liberty of both flavors and the SRAM views, the DEF, the
functional SDC with propagated clocks, and the parasitics. On the routed layout these are the hand-off extraction
of the final DEF (``final/ransac.spef``), made as sign-off makes its own. On the placed layout they are estimated from placement. Standard-cell power is the total
less the macro and pad rows of the power report. The script prints both figures in mW, the ratio, and
``FIGURE full_load_mw`` for the hand-off.

What it leaves out:

- Glitches, since the simulation has no delays.
- Every corner but typical, although leakage grows several times at the slow corner.
- The SRAM macros, which the limit does not cover.

Four-state reset
----------------

``tests/reset_x/reset_x_tb.sv`` starts the block with every register unknown, in four states and with no random
initial values. The inputs rest at their idle values. Both resets are asserted from time zero for exactly their
minimum lengths from ``doc/interface.rst``: ``rst_n`` for 48 ``clk`` cycles and ``ring_rst_n`` for 8 ``ring_clk``
cycles. Each is released between edges of both clocks. For the next 400 ``clk`` cycles the bench samples
``corr_ready``, ``dsp_ready``, ``dsp_stop``, ``pose_valid`` and ``pose_last`` at every falling edge of ``clk``, and
``ring_out_valid`` once ``ring_rst_n`` is high. Any X or Z fails the check.

The bench runs first on the RTL, with the SRAM and clock gate models of ``sim/``, and then on the synthesized
netlist (``build/ransac/synth/ransac.v``) with the cell models above and no timing. It does not check the data
outputs, a reset of one domain alone, or a random start state, which the testbench's reset run and the gate-level runs of sign-off cover.

Scan shift
----------

The flow stitches the chains after global placement and regroups each chain by leaf clock net once the tree
stands (``layout/scan_chains_ordered.tsv``). The final stage turns that order into the readable table
``final/ransac.scan_chains.tsv``, and ``scripts/scan_chains.py def`` writes the same chains as a DEF SCANCHAINS
section, ``final/ransac.scan_chains.def``: each chain with its ``scan_in`` and ``scan_out`` pins, its elements in
shift order as ``(IN SI) (OUT QN)``, and the lockup latch as an ordered ``(IN D) (OUT Q)`` element.

The check reads the DEF, not the table. ``scripts/scan_chains.py bench`` takes each element's cell from the layout
DEF and works out the shift stages and the inversion of every element from the cells and their QN pins. It fails
unless there are exactly eight chains with unique start and stop pins and every element is in the layout once.

``tests/scan/scan_tb.sv`` holds ``scan_en`` high, runs ``clk`` and ``ring_clk`` in phase at 10 ns, and keeps both
resets low. It shifts a random pattern of 256 bits into all eight chains at once through each chain's own start
pin, and expects bit k at its stop pin exactly after the defined number of shifts, inverted when the inversions
are odd. It also compares the output of every element with the DEF's order on every cycle. A chain that is
broken, too long or too short, ordered otherwise or inverted otherwise fails. Capture, shift timing and the lockup
latches' timing are not checked, since the simulation has no delays.

Every clock gate must pass the clock in shift, so its test enable is on ``scan_en``. Synthesis ties the test
enable of the gates that it infers low, and ``flow/scan_swap.tcl`` moves each of them to ``scan_en`` when it swaps
in the scan flops. A gate that stays tied low holds its registers still, and the chains through them read X at
``scan_out``.

Abort latency
-------------

The abort must reach every lane within 6 cycles of the outlier that triggers it, counting the lane result
register. ``check-abort`` runs the scorer's unit bench (``tests/unit/scorer``, ``+test=all``) unchanged at 6, 8 and
10 lanes, with ``scripts/abort_latency.sv`` bound into every ``scorer``. The monitor counts the outlier flags of
each candidate tag as they leave the lane result registers, and notes the first cycle in which the count reaches
N minus the current best. Each time a lane abort register takes an abort, the latency is counted from that cycle
to this one, both included. The check fails when the worst latency exceeds 6 cycles, when no abort was measured,
when an abort comes with no limit reached, or when the bench fails. It measures the RTL of the scorer alone,
not the netlist.

SRAM accesses
-------------

``check-sram-access`` runs the testbench's workload on the RTL with ``sim/sram_access_monitor.sv`` bound into the
design, which only reads. For each of the ten SRAMs it counts reads, writes, clock edges with the chip enable low
and enables that meet no edge, over the run and over the scorer's rounds. ``scripts/sram_accesses.py`` fails when
the banks' reads or writes differ from what the scorer and the loader request, when two banks are enabled in one
cycle, or when an SRAM is clocked or enabled without an access, because the SRAM views charge every clock edge.

Drop-in
-------

``check-dropin``, part of ``make check-views``, holds each speed grade's built views to the chip's floorplan and
clock tree. ``scripts/dropin.py`` compares the abstract with the pin map of record (``constraints/pin_map.tsv``):
the size, and every signal and supply pin's direction, use, layer and rectangles, to the nanometre. It then compares
the earliest and latest rising insertion of ``clk`` and ``ring_clk`` in each timing model at a 20 ps transition, and
the mean arrival at the registers that each hand-off SDC gives at SS and FF, with the clock insertion of record
(``constraints/clock_insertion.tsv``), within 5 ps. Both records were written once from release 1.1's views
(commit cb784e1) by ``make dropin-record``, which no build calls, so a rebuilt view cannot move the reference.

Inputs the checks rely on
-------------------------

==========================================  =======================================================================
Input                                       Used by
==========================================  =======================================================================
``design.json``, key ``files``              ``check-reset-x``
``design.json``, key ``bench.files``        ``check-idle``
``idle from <time> ns`` from the bench      ``check-idle``, start of the idle window
a ``BENCH PASS`` line from the bench        ``check-idle``, ``check-abort``
``final/ransac.spef``                       ``check-idle`` on the routed layout
scan DEF and layout DEF (above)             ``check-scan``
``localparam int LANES`` in the package     ``check-cells``
``scorer`` signal names                     ``check-abort`` (the monitor binds by name)
==========================================  =======================================================================

Broken inputs
-------------

Each file in ``tests/faults`` begins with a line saying that it is a deliberate test bug. ``make check-faults``
builds the broken input from the files that ``check-own`` leaves, runs the check on it, and passes only when the
check fails with its own line.

=======  ============================  ===================================================================
Check    Broken input                  Expected line
=======  ============================  ===================================================================
idle     idle_workload_activity.py     ``check idle: FAIL (idle 100.0% of full load, limit 15%)``
vt       vt_slvt_swap.py               ``check vt: FAIL (... SLVT, ...% against a limit of 32%)``
cells    cells_oversized.py            ``check cells: FAIL (7 lanes would give about ... cells, nearer ...)``
reset-x  reset_x_pose_last.patch       ``check reset-x: FAIL (rtl)``
scan     scan_broken_def.py            ``check scan: FAIL (a chain does not shift as ....def defines it)``,
                                       once for each of three broken DEFs
abort    abort_late.patch              ``check abort: FAIL (worst latency ... cycles, limit 6; ...)``
sram     bank_column_read.patch        ``check sram-access: FAIL (... bank reads for ... requested; ...)``
views    view_arcs_dropped.py,         ``check views: FAIL``, ``check models: FAIL``,
         model_arc_shifted.py,         ``check model-arcs: FAIL`` (a control table 3 ps off the writer's) and
         handoff_sdc_unreferenced.py   ``check handoff-sdc: FAIL``, each with the broken figure
ready    ready_low_94.patch            the top bench's ``dsp_ready low for more than 7 cycles in a row ...``
                                       in the ``small`` run, in two states (``make check-ready-bound-fault``)
dropin   lef_pin_moved.py,             ``check dropin: FAIL``, once with ``dsp_valid`` one M4 track along its
         model_arc_shifted.py          edge and once with the latest ``clk`` insertion at func SS 6 ps later
=======  ============================  ===================================================================

The assertions of the surviving mutants' invariants are checked the same way by ``make check-invariants-faults``,
part of ``check-faults``. Each ``invariant_N.patch`` breaks the invariant behind mutant N, and the named bench must
fail with the assertion's message.

==========  =======  ===================================================================
Patch       Bench    Assertion message
==========  =======  ===================================================================
90          scorer   ``older candidate buffer not released within 17 cycles of the next post``
90          solver   ``candidate buffer wanted within 17 cycles of a post``
92          top      ``index FIFO not empty at a flush``
94          solver   ``operand register read before its own fetch wrote it``
109         scorer   ``final pass closed before every flag of its candidate was counted``
==========  =======  ===================================================================

The idle activity is replaced by the workload's, four logic cells in ten are made SLVT, 20,000 inverters are added
at 8 lanes, ``pose_last`` loses its reset, the scan DEF swaps two elements of chain 2, leaves one element of chain 5
out or swaps the stop pins of chains 3 and 4, a second lane abort register delays the abort by a cycle, and a read
enables all four banks of a column. The two patches apply with ``patch -p1`` from the top of the repository, so
they can also be planted as sign-off faults.
