Stage stamps, the ECO stage and the hand-off views
==================================================

Stamps
------

Each stage now depends on a stamp in ``build/ransac/stamps`` that holds the SHA-256 of its inputs: the sources or
netlist, its own scripts, ``flow/settings.tcl``, ``flow/setup.tcl``, the functional SDC, the tool hooks and the
previous stage's output. The stamp is worked out on every call and rewritten only when a checksum changes. The
stages write the same database from the same inputs, byte for byte, so a change that leaves a stage's output as
it was stops there.

We checked this in a build folder of its own:

=============================================================  ===================================================
Action                                                         Stages that ran
=============================================================  ===================================================
``make`` on an empty build folder                              all, synthesis to both timing models, in 1 min 49 s
``make`` again                                                 none, and nothing was printed
``touch`` of the scripts, SDCs, RTL and ``design.json``        none
``BUFx4`` to ``BUFx5`` in the buffer list of ``flow/cts.tcl``  tree, route, ECO, final, GDS, both timing models
a changed comment in ``flow/route.tcl`` put back               route only, whose database came out unchanged
=============================================================  ===================================================

CI copies the synthesis stamp with the netlist into each of its test folders, so those stages start from the
netlist without synthesizing again.

ECO stage
---------

``flow/eco.tcl`` runs after routing on every ``make``. It reads the routed database and its SPEF at both corners
and first asks whether anything needs repair: negative setup or hold slack, a slew, capacitance or fanout
violation, a slew within 10% of its limit, or a file of edits named by ``ECO_EDITS``. When nothing does, it writes
the routed database on unchanged. This is needed because the hold repair pads passing endpoints too. On
the layout of run 02, which run 03 judged, the former stage added 1,330 hold buffers although no endpoint failed
hold. The log of that round was not kept, so this figure is not traced to a file.

Otherwise it removes the fillers, opens an incremental global route, runs only the repairs that are needed,
legalizes with the untouched cells locked, destroys the wires of every net whose pins changed or moved, closes
the global route, routes, fills and reconnects the supplies. Run 07 took run 04's routed layout through that
round, because its worst slew stood 1.7% inside the limit::

    ECO setup 70.8 ps, hold 5.5 ps, 1 electrical violations, slew slack 1.7% of the limit, edits none
    ECO 16 nets changed

The repair resized 15 cells for slew, and the router left no violation.

Setup and hold slack stayed at +70.8 and +5.5 ps, and the round took 11 s. On run 06 the routed layout keeps 14.1%
of its slew limit free, so the stage passes it on unchanged.

Hand-off views
--------------

The final stage writes the DEF, the netlist, the SPEF, the abstract LEF, both SDCs and the scan chain file into
``build/ransac/final``. The scan chain file lists every element of the eight chains in shift order, with its
final cell and the number of inversions from the chain input up to it. The SS and FF Liberty models are each
written in a session of their own, from a copy of the functional SDC without its ``set_driving_cell`` line.

``make check-views`` (``scripts/check_views.tcl``) loads both Liberty files and the LEF in OpenROAD and compares
their pins with the ports of the final netlist, names and directions. It also checks that every signal pin of the
LEF touches its edge (feature matcher west, pose solver east, DSP north, the rest south). On run 06 all 321 ports
agreed in every view and no pin was off its edge. On copies with the direction of ``pose_ready`` flipped in the
FF model and ``pose_valid`` moved inside the LEF it failed::

    check liberty_ff: FAIL (321 ports, 0 missing, 0 extra, 1 with another direction, first pose_ready)
    check lef_edges: FAIL (1 pins off their edge, first pose_valid (east))
    views check: 2 failed

Not checked: the models were not read by a top-level flow, and the ECO round with ``ECO_EDITS`` has not been run
with a real edit.
