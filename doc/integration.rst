Integration notes
=================

``ransac`` is a flat ASAP7 macro with its signal pins on M4 and M5 along its four edges and its supply pins on M9.
The chip places it between the feature matcher (west), the DSP (north), the pose solver (east) and the register
ring (south). This note lists what the chip needs to know to place, connect, time and power it. The behaviour at the
pins is specified in ``interface.rst``.

Views
-----

``make`` builds every hand-off view into ``build/ransac/final/`` from the committed sources.

=========================== ==========================================================================
File                        Contents
=========================== ==========================================================================
``ransac.gds``              layout with the kit's cells merged, SRAMs as the kit's abstract views
``ransac.lef``              abstract with pins and obstructions
``ransac_ss.lib``           timing model at SS, 0.63 V, 100 C
``ransac_ff.lib``           timing model at FF, for hold
``ransac.v``                final netlist
``ransac.spef``             extracted parasitics
``ransac.def``              final layout database as DEF
``ransac.scan_chains.tsv``  scan chain definition with each inversion
``constraints/*.sdc``       the block's constraints in ``func`` and ``shift``
=========================== ==========================================================================

Each timing model is written in a session of its own with one corner loaded, from the constraints without the
driving cells of the slow library, so the fast model carries fast clock-to-output delays.

Pins and neighbours
-------------------

- West: ``corr_*``, 560 ps of the 1.25 ns period outside the block in each direction.
- North: ``dsp_*`` with ``dsp_stop``, 680 ps, because the wires run across the DSP's memories.
- East: ``pose_*``, 500 ps. ``pose_ready`` drives the load enable of the result registers directly, so it must
  arrive within the 750 ps left after that budget, less the register's setup time.
- South: ``ring_in_*`` and ``ring_out_*`` with 4 ns on ``ring_clk``, the clocks, the resets and the scan pins.

Every port has a register next to its pin. The budgets count from the mean arrival of the block's clock at those
registers, so the chip's clock tree must deliver ``clk`` at the block's pin with the latency that the timing model
states, balanced against the neighbours' registers.

Clocks and resets
-----------------

``clk`` (800 MHz) and ``ring_clk`` (100 MHz) are asynchronous in ``func``. The block crosses between them inside,
so the chip needs no exception between them beyond the block's own. In ``shift`` both clocks come from the tester at
100 MHz in phase and are timed together.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. ``rst_n`` must stay low for at least 48 ``clk``
cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, as derived in ``interface.rst``. A compute reset
alone clears the configuration too, so software must write the threshold, the maximum and the table again after it.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` high. ASAP7 scan flops give only QN, so
each chain inverts. ``ransac.scan_chains.tsv`` lists every element in shift order with the count of inversions up to
its output. ``scan_en`` also holds every clock gate open. One lockup latch joins the ring part of a chain to the
compute part.

Power
-----

The supply pins are on M9. The block's own static drop is held within 3% of the supply with 1.5 mW assumed for each
of its ten SRAMs. In a hierarchy the chip's drop adds to the block's, so the chip's grid must keep its own share of
the budget at the block's pins. With no frame in progress only the frame controller, the crossing, the ring node
and the clock trunk toggle.

Software
--------

- After each compute reset, write THRESHOLD, MAX_SAMPLES and the table, then send correspondences.
- A write to the table while a frame runs is answered with retry. Resend it after ``pose_last``.
- THRESHOLD and MAX_SAMPLES may be written at any time. They take effect at the start of the next frame.
- A ring master must leave empty slots, because the block puts its response into the next empty slot.
