Release 1.0.1
=============

Release 1.0.1 is commit 3146c9d. It keeps release 1.0's RTL logic, layout flow and final DEF, and mends the
block's ports: the timing models now meet the layout's port timing, and ``doc/interface.rst`` bounds how long
``dsp_ready`` stays low in the first samples of a RUN. Run 19 cloned the commit beside the project's lock folder
into an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release`` with an empty ``HOME`` at four threads.

It rebuilt synthesis, the layout, the GDS and every hand-off view, then ran the whole sign-off with the release
bars, the own checks, the view checks and every check's broken input, in 49.4 minutes (2,961 s), and exited 0.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  bench        16 of 16 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  slack        36 of 36 items passed, 198 s
    PASS  drc          3 of 3 items passed, 697 s
    PASS  mutants      2 of 2 items passed, 767 s
    PASS  rtl          7 of 7 items passed, 1008 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ransac: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` holds the four new models, committed in 93a3e60, to the ones just built (0 entries differ). ``record``
finds all 21 figures of ``runs/signoff.csv`` as run 16 left them, so the file was not renewed. ``mutants`` caught
17 of 20 control mutants (16 in run 17) and 29 of 30 of all; the survivors are 90, 92 and 109 (control) and 25
(all). Line coverage is 98.66%. Every bench run printed its longest low run of ``dsp_ready`` in the first seven
samples of a RUN: seven cycles, none in ``idle``.

Own checks and view checks:

::

    check idle: pass (idle 6.5% of full load, limit 15%)
    check vt: pass (758 of 51,030 standard cells in ransac.def SLVT, 1.5% against a limit of 32%)
    check cells: pass (51,030 cells at 6 lanes, within 1,750 of the plan)
    check reset-x: pass (rtl), check reset-x: pass (netlist)
    check scan: pass (build/ransac/final/ransac.v against ransac.scan_chains.def)
    check abort: pass (worst 6 cycles, limit 6)
    check sram-access: pass (68,073 bank reads as requested, 0.3738 a scoring cycle, no SRAM clocked or enabled without an access)
    check model-arcs: pass (3 control tables within 0.06 ps of the model's own)
    check views: pass (four models and the LEF load, agree with the netlist and time every port of their mode)
    check models: pass (5092 port figures within 2 ps or 1%, insertion delays within 2 ps, func_ss, func_ff, shift_ss, shift_ff)
    check handoff-sdc: pass (8 worst slacks within 1 ps of sign-off's, no file sourced)
    faults: every check failed on its broken input

``check model-arcs`` ran once for each model: 0.06 ps at SS and 0.04 ps at FF. Every own check passes. Each broken
input failed its check, the new ones included:

::

    fault model-arcs: check model-arcs: FAIL (control dsp_valid setup clk fall is 3.06 ps from the model's own table)
    fault ready-bound: dsp_ready low for more than 7 cycles in a row with 1 samples taken since dsp_stop fell

Repeatability
-------------

=====================  ================================================================  ====================
File                   SHA-256                                                           Against run 17
=====================  ================================================================  ====================
``ransac.def``         ee82e94bd208ac015fba1fea33048d48da6e5b94aa1e1dbd1db6e76af21ed8b3  equal
``ransac.gds``         9979e0aff9e55eae387406e120c20b10b32865d50e4fd69064b6a9f34338fe68  same layout
=====================  ================================================================  ====================

The final DEF is run 17's byte for byte. The GDS differs from run 17's in 1,146 bytes, the merge's dates, and
KLayout's layout comparison finds the two identical. The sign-off figures equal run 17's, so its worst paths, hold
census and tables hold for release 1.0.1.

CI (``.ci/run``) on a clean clone of 3146c9d with an empty ``HOME``: 14 passed, 0 failed, in 9.6 minutes.

Diagnosis of the model figures
------------------------------

Release 1.0's check (``make check-models``, run 17) failed on 98 of 5,092 port figures. The diagnosis below was run
in this session on the layout of run 17, whose final DEF run 19 repeats. ``make port-registers`` (added after the
release, in b0d77c7, with no effect on the build) lists every check
that a port's edge reaches in sign-off's timer, with the terms of its figure. The model writer counts the same terms
from the port's arrival at 0 ps with the driving cells left out, and its table runs over the clock pin's and the
data pin's transition.

``dsp_valid`` rising, setup, ``func`` at SS (``make port-registers PORT=dsp_valid EDGE=rise SIDE=max
CASE=func_ss``; times in ps, transition at the D or ENA pin; 19 more clock gate enables follow, each below -21 ps):

::

    pin                                   data     clock    check     slew    figure
    u_queue.count[0]$_SDFF_PP0_/D       220.18    225.25    18.23    16.36     13.16
    u_queue.count[1]$_SDFF_PP0_/D       217.66    226.04    17.50    15.39      9.12
    u_queue.write_entry$_SDFFE_PP0P_/D  208.38    225.17    18.13    15.58      1.34
    clockgate$_840/ENA                  128.17    203.41    54.05    60.86    -21.20

Release 1.0's model table, taken at the transitions that the flat layout has at the pins (14.09 ps at the clock
tree's root input, 11.48 ps at ``dsp_valid``), gives 9.02 ps; its first entry, at ideal transitions, is 9.51 ps.
Timed in the writer's terms at ideal transitions, ``count[0]`` needs 13.54 ps and ``count[1]`` 9.51 ps, so the
table holds ``count[1]``'s margin: the writer missed the worst register, not a term of it. ``count[0]``'s path
runs from the full adder ``_061567_``'s CI to CON and on through the cell's arc from CON to SN. With that one arc
disabled, the router's timer gives ``count[0]`` 9.35 ps, below ``count[1]``, which is what the writer saw. The small
case in ``tests/cases/model_writer`` shows the same (``make model-writer-case``): 72.03 ps through CON in the
timer, 57.64 ps in the model. At FF the worst path of ``dsp_valid`` does not cross such an arc, and its figures
agreed.

``ring_in_valid`` rising, hold, ``func`` at SS (``PORT=ring_in_valid EDGE=rise SIDE=min``; early transitions; 83
further checks follow):

::

    pin                                          data     clock    check     slew    figure
    u_ring_node.state[1]$_SDFFE_PP0P_/D        100.92     93.45    -9.57    11.89    -17.04
    u_ring_node.ring_out_data[54]$_DFFE_PP_/D   97.43     89.55    -9.37    10.42    -17.25
    u_ring_node.ring_out_data[53]$_DFFE_PP_/D   98.13     89.39    -9.37    11.31    -18.11
    u_ring_node.ring_out_data[55]$_DFFE_PP_/D   98.63     89.46    -9.36    11.84    -18.54

Release 1.0's table at the flat transitions (14.44 ps at the clock root, 11.72 ps at the port) gives -13.61 ps,
and its first entry, -14.71 ps, equals ``ring_out_data[54]`` timed by the router at ideal transitions. The writer
took the right register with a shorter data path. The path's last cell, the AO32 ``_064674_``, takes the port's
signal on B2 and another input. The router's ``report_dcalc`` gives its B2-to-Y rise 29.56 ps less 4.93 ps for
"inputs that switch together", 23.27 ps after the early derate, where sign-off's timer takes the least of the
cell's seven B2 arcs, 29.45 ps, 27.96 ps after the derate. The 4.7 ps shorter data path is the whole pessimism. On
``ring_in_data[31]``'s setup path the same cell's A2 arc came out 3.7 ps slower (32.52 against 28.85 ps). The
router's timer does this by default (``set_joint_inputs 1``); sign-off's takes the inputs one by one.

Fixes and figures
-----------------

- The views stage's session sets ``set_joint_inputs 0`` (``tools/laypnr_views.tcl``). With it alone, on run 17's
  layout, 96 of the 98 figures came within 0.6 ps. ``dsp_valid`` rising at SS stayed 4.1 ps short in ``func`` and
  ``shift``.
- ``scripts/model_arcs.tcl`` times every setup and hold arc of each model in sign-off's timer under the SDC that
  the writer read, and finds the worst path at ideal transitions. Where that path crosses an arc from one output
  pin of a cell to another, it computes the arc's whole table over the model's own axes, and
  ``scripts/model_arcs.py`` writes it into the model. It flagged one arc of 828 (``func``) and 840 (``shift``) at
  SS, ``dsp_valid`` rising setup (9.51 ps in the writer's table, 13.53 ps from the layout at the first entry), and
  none at FF. Three control arcs (``dsp_valid`` falling setup, ``ring_in_data[31]`` rising setup, ``ring_in_valid``
  rising hold) came out within 0.06 ps of the writer's tables at all 64 entries, so the two count the same terms.
  A control table moved by 3 ps fails the step (``check model-arcs: FAIL``, part of ``check-views-faults``).
- Release 1.0.1's tables at the same flat transitions: ``dsp_valid`` 13.04 ps for the layout's 13.16 ps, and
  ``ring_in_valid`` -18.11 ps for -17.04 ps.

The 98 figures, model minus layout, largest of each kind (``check-models``):

=============  ======================================  ======================================
Case           Release 1.0 (run 17)                    Release 1.0.1 (run 19)
=============  ======================================  ======================================
func SS        setup +5.9, hold +8.1 (``ring_in_``);   setup +0.3, hold +0.2, outputs within
               ``dsp_valid`` setup -4.1                0.6
func FF        setup +3.1, hold +3.2 (``ring_in_``)    setup -0.1, hold +0.1, outputs within
                                                       0.4
shift SS       as func SS                              as func SS
shift FF       as func FF                              as func FF
Outside        98 of 5,092                             0 of 5,092
=============  ======================================  ======================================

The hold margins with the chip's own variation are those of run 16 (``doc/integration.rst``).

DSP port bound
--------------

``doc/interface.rst`` now says that ``dsp_ready`` is never low for more than seven cycles in a row until seven
samples have been taken since ``dsp_stop`` fell, and the DSP source checks it in every run. In this session the
twelve runs of the RTL reached at most seven (six in ``backpressure``, none in ``idle``). With mutant 94's change in
the RTL (``tests/faults/ready_low_94.patch``), in two states with every register 0 and at random, the ``abort``,
``order``, ``resets`` and ``small`` runs failed on it with a low run of eight cycles. Mutant 90's change moved one
low cycle of ``dsp_ready`` 7 cycles later and the second frame's rise of ``dsp_stop`` 3 cycles earlier in the
``small`` run, and changed no word or count. The interface promises no cycle for either, so 90 stays listed
(``tb/README.rst``).

Not checked
-----------

- Mutants 90, 92 and 109 survive, as ``tb/README.rst`` says. Mutant 25 of the full set, the queue's clock gate
  enable stuck at 1, survives too: it changes clock power only, which no bench run sees.
- The writer's own faults are not mended in the writer. The arcs through an output-to-output arc come from
  sign-off's timer, and only the arcs whose worst path at ideal transitions crosses one are rewritten. A path
  that crosses one only at other transitions would keep the writer's table; the check found no such figure at the
  pins' transitions.
- The bound on ``dsp_ready`` rests on the bench's runs and on reading the RTL for the solver's longest run of queue
  reads; no proof covers it.
- The diagnosis tables above come from this session's probes on run 17's layout with ``make port-registers``; the
  intermediate figure with joint inputs off alone was not rerun in run 19.
