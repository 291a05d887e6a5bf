Integration notes
=================

``ransac`` is a flat ASAP7 macro with its signal pins on M4 and M5 along its four edges and its supply pins on M9.
The chip places it between the feature matcher (west), the DSP (north), the pose solver (east) and the register
ring (south). This note lists what the chip needs to know to place, connect, time and power it. The behaviour at the
pins is specified in ``interface.rst``. Figures come from run 26, whose final layouts the release run 27 repeated
byte for byte, where no other run is named. Each generated table names the script that wrote it and the run it
comes from.

Outline
-------

The die is 208.332 x 131.76 um with its origin at the lower left corner, and the LEF gives the same size. The core
is 204.012 x 127.44 um, inset by 2.16 um on every side, and holds 472 rows of 0.27 um. The width-to-height ratio of
1.6 applies to the core (204.012 / 127.44 = 1.601). The die's ratio is 1.581. The outline was sized at the RTL freeze
for 47% utilization and stays fixed from then on.

Views
-----

``make`` builds every hand-off view into ``build/ransac/final/`` from the committed sources. The release's LEF,
timing models, hand-off SDCs and scan DEF are also committed in ``views/``, and sign-off holds each to the one just
built.

============================  ========================================================================
File                          Contents
============================  ========================================================================
``ransac.gds``                layout with the kit's standard cells merged, each SRAM as its boundary only
``ransac.lef``                abstract with pins and obstructions
``ransac_func_ss.lib``        timing model of ``func`` at SS, 0.63 V, 100 C
``ransac_func_ff.lib``        timing model of ``func`` at FF, for hold
``ransac_shift_ss.lib``       timing model of ``shift`` at SS
``ransac_shift_ff.lib``       timing model of ``shift`` at FF
``ransac_func_ss.sdc``        constraints of ``func`` at SS, resolved on the final layout
``ransac_func_ff.sdc``        constraints of ``func`` at FF, resolved on the final layout
``ransac_shift_ss.sdc``       constraints of ``shift`` at SS, resolved on the final layout
``ransac_shift_ff.sdc``       constraints of ``shift`` at FF, resolved on the final layout
``ransac.v``                  final netlist
``ransac.spef``               parasitics extracted from the final DEF with sign-off's rules
``ransac.def``                final layout database as DEF
``ransac.scan_chains.def``    scan chains as a DEF SCANCHAINS section
``ransac.scan_chains.tsv``    the same chains as a table, with each inversion
============================  ========================================================================

The kit has no layout for its SRAMs, only abstracts. The GDS therefore holds each of the ten SRAM cells
(``fakeram7_128x64`` and ``fakeram_256x64``) as its boundary on layer 235/0 and nothing else, not the abstract
views. The chip's GDS must bring the real memories under these cell names, and the block's DRC and LVS treated
them as black boxes.

Timing models
~~~~~~~~~~~~~

The chip loads ``ransac_func_ss.lib`` and ``ransac_func_ff.lib`` in functional mode, with ``scan_en`` held low,
and ``ransac_shift_ss.lib`` and ``ransac_shift_ff.lib`` in scan shift, each with the hand-off SDC of its mode and
corner (``ransac_func_ss.sdc`` beside ``ransac_func_ss.lib``, and so on). Each hand-off SDC is resolved with one
corner loaded and names the reference pin that sign-off picks at that corner, the register clock pin nearest the
mean arrival; a timer keeps one reference pin for each port and clock edge, so one SDC for both corners could not
name both picks. Each model is written in a session of its own with one corner loaded, from the resolved SDC
without the ports' driving cells, so the fast model carries fast clock-to-output delays. The models' arcs carry no
on-chip variation, so the chip applies its own 5% cell derate to the block's instance. The hand-off SDCs name
every number and reference pin and source no file, so they load on any machine with the netlist and SPEF.

We compare every model with the layout's own timing (``make check-models``). A top holds the block through its
model and LEF under the hand-off SDC and the specification's port budgets, and each port's setup and hold
constraint and clock-to-output delay is compared with flat timing of the final netlist and SPEF, in each mode and
corner. In run 19 all 5,092 figures agree within 2 ps or 1%, and the largest difference is 0.6 ps (an output
delay of ``pose_data[7]``). The models' clock insertion delay equals the mean at the port registers within 0.1 ps in
every case. Two terms of the model writer differed from the layout's timing up to release 1.0 and are mended in the
views stage (``tools/README.rst``, Timing model writer): it timed the inputs of a gate that carry one signal as
switching together, which made the ``ring_in_`` arcs up to 5.9 ps pessimistic for setup and 8.1 ps for hold, and it
did not follow a full adder's arc from CON to SN, which made ``dsp_valid``'s rising setup arc at SS 4.0 ps short.
That arc is now written from the layout's own timing (``scripts/model_arcs.tcl``).

With the chip's own 5% variation on the clock path to the block, the block leaves this much hold margin at its ports
(``make check-models``, run 27, worst port of each group):

==============  =========  =========
Ports           SS (ps)    FF (ps)
==============  =========  =========
``corr_``       24.6       8.3
``dsp_``        42.4       10.9
``pose_``       57.8       25.2
``ring_in_``    38.1       11.9
``ring_out_``   90.5       43.0
``scan_``       29.5       8.2
==============  =========  =========

The scan figures are those of ``shift``. The hold repair pads every port path to 10 ps beyond the check, which covers
the chip's clock variation with room for the few ps by which hold can read worse in flat chip timing.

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

Pins are 0.084 x 0.024 um, on M4 on the west and east edges and on M5 on the north and south edges. They sit on a
0.096 um grid, every second routing track, in the channels between the macros. The bits of a bus are not in order
along the edge, so the chip connects them by name from the LEF. Coordinates below are from the die's lower left
corner.

.. begin pin map

Generated by ``scripts/integration_tables.py`` from the DEF of run 26.

West edge: 67 pins on M4 from y = 38.124 to 93.996 um, at least 0.096 um apart.

===================  =========  =====  ====  ==========  ====================================================
Ports                Direction  Layer  Pins  Pitch (um)  Span, y (um)
===================  =========  =====  ====  ==========  ====================================================
``corr_data[63:0]``  input      M4     64    0.096       38.124 to 39.948, 63.948 to 67.500, 91.788 to 93.996
``corr_valid``       input      M4     1     -           40.044
``corr_ready``       output     M4     1     -           40.140
``corr_last``        input      M4     1     -           40.236
===================  =========  =====  ====  ==========  ====================================================

North edge: 68 pins on M5 from x = 86.220 to 93.132 um, at least 0.096 um apart.

==================  =========  =====  ====  ==========  ================
Ports               Direction  Layer  Pins  Pitch (um)  Span, x (um)
==================  =========  =====  ====  ==========  ================
``dsp_data[63:0]``  input      M5     64    0.096       86.220 to 93.132
``dsp_stop``        output     M5     1     -           89.772
``dsp_ready``       output     M5     1     -           91.692
``dsp_valid``       input      M5     1     -           91.884
``dsp_last``        input      M5     1     -           92.076
==================  =========  =====  ====  ==========  ================

East edge: 35 pins on M4 from y = 39.276 to 92.556 um, at least 0.096 um apart.

===================  =========  =====  ====  ==========  ======================================================================
Ports                Direction  Layer  Pins  Pitch (um)  Span, y (um)
===================  =========  =====  ====  ==========  ======================================================================
``pose_valid``       output     M4     1     -           39.276
``pose_ready``       input      M4     1     -           39.372
``pose_last``        output     M4     1     -           39.468
``pose_data[31:0]``  output     M4     32    0.096       39.564 to 40.236, 63.948 to 64.620, 66.636 to 67.788, 91.500 to 92.556
===================  =========  =====  ====  ==========  ======================================================================

South edge: 151 pins on M5 from x = 64.236 to 144.012 um, at least 0.096 um apart.

=======================  =========  =====  ====  ==========  =========================
Ports                    Direction  Layer  Pins  Pitch (um)  Span, x (um)
=======================  =========  =====  ====  ==========  =========================
``ring_clk``             input      M5     1     -           64.236
``ring_rst_n``           input      M5     1     -           64.332
``ring_in_data[63:0]``   input      M5     64    0.096       64.428 to 79.404
``ring_out_valid``       output     M5     1     -           65.868
``ring_out_data[63:0]``  output     M5     64    0.096       66.252 to 79.308
``ring_in_valid``        input      M5     1     -           74.316
``scan_in[7:0]``         input      M5     8     0.096       74.412 to 75.372, 144.012
``clk``                  input      M5     1     -           76.908
``rst_n``                input      M5     1     -           87.756
``scan_en``              input      M5     1     -           97.068
``scan_out[7:0]``        output     M5     8     0.096       98.796 to 100.908
=======================  =========  =====  ====  ==========  =========================

.. end pin map

Supply
------

VDD and VSS are on M9, ten vertical stripes each, 1.6 um wide and running from y = 2.151 to 129.609 um. The VDD
stripes are centred at x = 22.16 + 20k um and the VSS stripes at x = 12.16 + 20k um (k = 0 to 9), so the two nets
alternate every 10 um. These are the top of the block's own M8 and M9 mesh, and the chip's grid must land on every
stripe.

The specification's limit is a static drop of 3% of the supply on each rail. In run 09 sign-off measured 0.77% on
the worst rail (5.4 mV of 0.7 V) with the supply fed at the block's M9 pins and 1.5 mW assumed for each SRAM. The
chip's grid may therefore drop at most 2.2% of the supply (15.6 mV) on each rail between its bumps and the block's
M9 pins. The block's figure is an estimate, because the SRAMs' power is assumed.

Clocks and resets
-----------------

``clk`` (800 MHz) and ``ring_clk`` (100 MHz) are asynchronous in ``func``. The block crosses between them inside,
so the chip needs no exception between them beyond the block's own. In ``shift`` both clocks come from the tester at
100 MHz in phase and are timed together.

The timing models carry the block's clock tree as the earliest and latest insertion delay from each clock pin. Both
grades keep the insertion below within 5 ps (The 900 MHz grade, below).

.. begin clock insertion

Rising edge at the block's clock sinks, in ps, for a 20 ps transition at the clock pin. Generated by
``scripts/integration_tables.py`` from the timing models of run 26.

========  ============  ========  ======
Model     Clock         Earliest  Latest
========  ============  ========  ======
func SS   ``clk``       225.4     263.0
func SS   ``ring_clk``  76.8      90.1
func FF   ``clk``       142.8     165.5
func FF   ``ring_clk``  48.0      55.4
shift SS  ``clk``       225.4     263.0
shift SS  ``ring_clk``  76.8      90.0
shift FF  ``clk``       142.8     165.5
shift FF  ``ring_clk``  48.0      55.4
========  ============  ========  ======

.. end clock insertion

The hand-off SDCs of run 26, timed with the ports' driving cells and the 5% derates, put the mean arrival of
``clk`` at the block's registers at 245.7 ps at SS and 152.6 ps at FF, and of ``ring_clk`` at 82.7 ps and 49.5 ps.
Release 1.1's were 247.4, 156.0, 83.2 and 49.9 ps, and each grade's trunk keeps its insertion within 5 ps of those
(``flow/settings.tcl``): the 800 MHz grade's with an SLVT entry buffer ahead of a BUFx16f root buffer.
Every port budget counts from the register clock pin nearest that mean, which the SDC of each corner names. Each
tree's root buffer stands at its clock pin, so the pin's own net is a few microns long and the chip's driver sees
the models' pin capacitance.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. ``rst_n`` must stay low for at least 48 ``clk``
cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, as derived in ``interface.rst``. A compute reset
alone clears the configuration too, so software must write the threshold, the maximum and the table again after it.

The 900 MHz grade
-----------------

The 900 MHz grade is the same RTL in the same outline, closed with ``clk`` at 1.111 ns (``doc/plan.rst``, Speed
grades). It drops into the chip in place of the 800 MHz macro without re-routing: ``make check-dropin`` holds its
abstract to the pin map of record (``constraints/pin_map.tsv``, taken from release 1.1's abstract) in its size,
every signal pin's layer and rectangle, and its supply pins, and its clock insertion to release 1.1's within 5 ps.
``make GRADE=900`` builds its views into ``build/ransac_900/final/``, and ``views/ransac_900/`` holds the committed
copies under the same file names as ``views/``.

- Timing: load the grade's four models and four hand-off SDCs in place of the 800 MHz ones. The SDCs give ``clk`` at
  1,111 ps and the ports without a neighbour's budget 556 ps outside. The neighbours' budgets stay 560, 680 and
  500 ps and 4 ns on the ring, and the crossings inside are bounded by 1,111 ps.
- Clock tree: the chip's tree, balanced to release 1.1's insertion, needs no change. The grade's trunk has a
  BUFx24 root buffer and no entry buffer, which brings its tree within 4.9 ps of release 1.1's insertion.
- Power: at TT on the workload at 1.111 ns the grade's standard cells take 12.431 mW at full load and 0.618 mW idle
  (5.0%), against 10.902 mW and 0.505 mW at 800 MHz, and sign-off counts 29.86 mW for the block with the SRAMs'
  assumed 1.5 mW each (run 27). The power table and the breakdown by unit and class of the grade's release 1.2
  layout are in ``runs/21_release_1_2.rst``. The supply pins and grid are the 800 MHz grade's, and the static drop
  is 0.78%.
- Hold margin at the ports with the chip's own 5% variation on the clock path (``make GRADE=900 check-models``, run
  27, worst port of each group at FF): ``corr_`` 3.6 ps, ``dsp_`` 3.1 ps, ``pose_`` 4.8 ps, ``ring_in_`` 12.6 ps,
  ``ring_out_`` 43.2 ps and ``scan_`` 7.3 ps, against 8.3, 10.9, 25.2, 11.9, 43.0 and 8.2 ps at 800 MHz.

.. begin grade 900 insertion

Rising edge at the block's clock sinks, in ps: the earliest and latest from each timing model at a 20 ps transition
at the clock pin, and the mean at the registers from each hand-off SDC. Generated by ``scripts/dropin.py table``
from the record and the views of run 26.

============  =====  ======  =========  ======  =======  ==========
Clock         Mode   Corner  Insertion  Record  900 MHz  Difference
============  =====  ======  =========  ======  =======  ==========
``clk``       func   FF      earliest   145.9   141.1    -4.8
``clk``       func   FF      mean       156.0   153.6    -2.4
``clk``       func   FF      latest     168.7   163.8    -4.9
``clk``       func   SS      earliest   228.9   224.9    -4.1
``clk``       func   SS      mean       247.4   247.5    +0.1
``clk``       func   SS      latest     266.2   262.8    -3.4
``clk``       shift  FF      earliest   146.0   141.1    -4.8
``clk``       shift  FF      mean       156.0   153.6    -2.4
``clk``       shift  FF      latest     168.8   163.8    -4.9
``clk``       shift  SS      earliest   228.9   224.9    -4.0
``clk``       shift  SS      mean       247.4   247.5    +0.1
``clk``       shift  SS      latest     266.2   262.8    -3.4
``ring_clk``  func   FF      earliest   48.2    48.6     +0.4
``ring_clk``  func   FF      mean       49.9    49.9     +0.0
``ring_clk``  func   FF      latest     55.6    56.0     +0.4
``ring_clk``  func   SS      earliest   76.7    77.5     +0.8
``ring_clk``  func   SS      mean       83.2    83.2     +0.0
``ring_clk``  func   SS      latest     89.9    90.8     +0.9
``ring_clk``  shift  FF      earliest   48.2    48.6     +0.4
``ring_clk``  shift  FF      mean       49.9    49.9     +0.0
``ring_clk``  shift  FF      latest     55.6    56.0     +0.3
``ring_clk``  shift  SS      earliest   76.7    77.5     +0.8
``ring_clk``  shift  SS      mean       83.2    83.2     +0.0
``ring_clk``  shift  SS      latest     89.9    90.7     +0.8
============  =====  ======  =========  ======  =======  ==========

.. end grade 900 insertion

Power
-----

We give power for the idle block and for the sustained workload at TT (0.7 V, 25 C), from the final layout's
extracted parasitics and the gate-level activity of the own power check. Idle is the window of ``+test=idle`` after
the block has settled, and full load is the whole ``+test=workload`` run, two frames at N = 1,024. Standard cells
are split as the timing views report them. The SRAMs are given twice: by the kit's abstract Liberty views, which are
typical only, and at the 1.5 mW each that the specification assumes for the power grid. Both SRAM figures are
estimates. The SS libraries of the kit are at 0.63 V and 100 C. The SRAMs have no SS view, so their leakage at SS is
the typical one.

.. begin power table

Generated by ``scripts/power_table.py`` from run 27: the final layout ``ransac.def`` (SHA-256 cb7e1e6cf5bf), its
extracted parasitics, and the gate-level activity of the idle window (5.07 us) and of the whole workload run (244.7
us).

==============================================  ======  =========
Power (mW)                                      Idle    Full load
==============================================  ======  =========
Standard cells, switching                       0.171   4.464
Standard cells, internal                        0.243   6.352
Standard cells, leakage                         0.091   0.085
Standard cells                                  0.505   10.902
10 SRAMs by their views (estimate)              1.289   2.296
10 SRAMs at 1.5 mW each                         15.000  15.000
Total, SRAMs by their views (estimate)          1.794   13.198
Total, SRAMs at 1.5 mW each                     15.505  25.902
10 SRAMs as sign-off's power check counts them  16.289  17.296
Standard-cell leakage at SS, 100 C              0.824   0.757
SRAM leakage at SS (typical view)               1.289   1.289
==============================================  ======  =========

=======================  =====  =========
SRAM by its view (mW)    Idle   Full load
=======================  =====  =========
``u_queue.u_queue_ram``  0.129  0.181
``u_store``              0.129  0.293
A bank, mean of 8        0.129  0.228
=======================  =====  =========

The idle standard-cell power is 4.6% of full load. The chip should plan its supply with the SRAMs at 1.5 mW each
(25.9 mW at full load). Sign-off's power check counts each SRAM at its view's power plus the 1.5 mW that the
specification assumes for it.

.. end power table

The SRAM figures of the table and of sign-off's power check differ by the assumed power alone. We compared the
two at ``u_store.u_macro`` on the layout of run 19. Both runs of the workload give its clock 29,182 transitions and
its chip enable 15,030 in 244.7 us, which is the same activity, and both give the macro 0.293 mW by its view.
Sign-off then adds the 1.5 mW that the specification assumes for each SRAM, as its configuration states, so it
reports 17.297 mW for the ten SRAMs (2.297 mW by their views and 15.000 mW assumed) and 30.638 mW in all. Its
standard cells come to 13.342 mW, within 0.01 mW of the table. The 19.3 mW of run 09 came from an older layout,
which we did not rebuild, so its 4.3 mW by the views was not traced to a cause.

.. begin power breakdown

Generated by ``scripts/power_breakdown.py`` from run 27: the final layout ``ransac.def`` (SHA-256 cb7e1e6cf5bf) with
its extracted parasitics at TT, and the activity files ``idle_window_pins.saif`` (5.07 us) and
``workload_pins.saif`` (244.7 us) of the own power check.

Cells are given the unit that the record Placement by unit labels them with: registers by their RTL names, clock
buffers, top-level clock gates, hold buffers and port buffers by name, the scan enable tree by the pins it drives,
and the other cells by the cells they connect to. Repair buffers and inferred clock gates therefore count in their
unit, and the reset synchronizers count with the ring. The register clock pins are each register's internal power in
a second report in which every register pin but the clock is held at its level, and register data is the rest of the
register's power with its output nets. Leakage is a class of its own.

==================================  =====  =====  =========  =====
Power (mW)                          Idle   %      Full load  %
==================================  =====  =====  =========  =====
solver, without the FMA             0.029  5.7    1.839      16.9
FMA                                 0.006  1.2    0.798      7.3
lane 0                              0.004  0.9    0.929      8.5
lane 1                              0.004  0.9    0.886      8.1
lane 2                              0.005  0.9    0.880      8.1
lane 3                              0.004  0.9    0.886      8.1
lane 4                              0.004  0.9    0.884      8.1
lane 5                              0.005  0.9    0.888      8.1
repeater 0, lanes 0 to 2            0.000  0.1    0.006      0.1
repeater 1, lanes 3 to 5            0.000  0.1    0.005      0.0
score_ctrl and outlier tree         0.005  1.0    0.323      3.0
terminator                          0.001  0.3    0.035      0.3
banks and loader                    0.042  8.2    0.229      2.1
sample queue                        0.001  0.2    0.031      0.3
store                               0.000  0.0    0.000      0.0
result stream                       0.001  0.2    0.002      0.0
ring, configuration, frame control  0.062  12.4   0.065      0.6
clock tree                          0.320  63.4   2.195      20.1
hold buffers                        0.000  0.1    0.006      0.1
port buffers                        0.000  0.1    0.004      0.0
scan distribution and lockup        0.006  1.2    0.007      0.1
unlabelled by the unit map          0.004  0.7    0.004      0.0
Standard cells                      0.505  100.0  10.902     100.0
==================================  =====  =====  =========  =====

==========================  =====  =====  =========  =====
Class (mW)                  Idle   %      Full load  %
==========================  =====  =====  =========  =====
Clock tree and gates        0.340  67.4   2.399      22.0
Register clock pins         0.070  13.9   2.389      21.9
Register data               0.000  0.0    1.655      15.2
Combinational logic         0.004  0.7    3.901      35.8
Hold buffers                0.000  0.0    0.006      0.1
Repeaters and port buffers  0.000  0.0    0.467      4.3
Leakage                     0.091  18.0   0.085      0.8
Standard cells              0.505  100.0  10.902     100.0
==========================  =====  =====  =========  =====

==================================  =====  =====  ========  =====  =====  =======  =======  =====
Full load (mW)                      Clock  Clock  Register  Logic  Hold   Buffers  Leakage  Total
                                    tree   pins   data
==================================  =====  =====  ========  =====  =====  =======  =======  =====
solver, without the FMA             0.070  0.541  0.345     0.603  0.000  0.255    0.025    1.839
FMA                                 0.000  0.369  0.100     0.302  0.000  0.022    0.004    0.798
lane 0                              0.016  0.177  0.184     0.521  0.000  0.026    0.004    0.929
lane 1                              0.015  0.178  0.184     0.477  0.000  0.028    0.005    0.886
lane 2                              0.017  0.178  0.183     0.477  0.000  0.021    0.005    0.880
lane 3                              0.014  0.178  0.186     0.484  0.000  0.020    0.005    0.886
lane 4                              0.015  0.178  0.183     0.479  0.000  0.026    0.004    0.884
lane 5                              0.017  0.178  0.180     0.480  0.000  0.028    0.005    0.888
repeater 0, lanes 0 to 2            0.001  0.005  0.000     0.000  0.000  0.000    0.000    0.006
repeater 1, lanes 3 to 5            0.000  0.005  0.000     0.000  0.000  0.000    0.000    0.005
score_ctrl and outlier tree         0.013  0.229  0.052     0.024  0.000  0.000    0.005    0.323
terminator                          0.002  0.032  0.000     0.000  0.000  0.000    0.001    0.035
banks and loader                    0.007  0.079  0.055     0.049  0.000  0.036    0.003    0.229
sample queue                        0.001  0.026  0.001     0.001  0.000  0.000    0.001    0.031
store                               0.000  0.000  0.000     0.000  0.000  0.000    0.000    0.000
result stream                       0.000  0.001  0.000     0.000  0.000  0.000    0.001    0.002
ring, configuration, frame control  0.021  0.036  0.001     0.001  0.000  0.000    0.006    0.065
clock tree                          2.191  0.000  0.000     0.000  0.000  0.000    0.004    2.195
hold buffers                        0.000  0.000  0.000     0.000  0.006  0.000    0.000    0.006
port buffers                        0.000  0.000  0.000     0.000  0.000  0.003    0.000    0.004
scan distribution and lockup        0.000  0.000  0.000     0.000  0.000  0.001    0.006    0.007
unlabelled by the unit map          0.000  0.000  0.000     0.004  0.000  0.000    0.000    0.004
==================================  =====  =====  ========  =====  =====  =======  =======  =====

.. end power breakdown

SRAM accesses
~~~~~~~~~~~~~

We counted every SRAM's accesses in the RTL workload run with a monitor bound into ``ransac``
(``sim/sram_access_monitor.sv``, written out with ``+sram_counts=FILE``). An access is an edge of the macro's own
clock with its chip enable high, a read with the write enable low and a write with it high. Scoring cycles are those
in which a scorer round is live. The scorer needs one bank read per correspondence and candidate, issued in LANES
(6) of the 16 cycles of a round, and never two banks in one cycle.

.. begin sram accesses

Generated by ``scripts/sram_accesses.py`` from the RTL of commit a3d4a89 in the testbench's workload run: 195,739
cycles out of reset, 182,094 of them in the scorer's rounds.

=======================  ==============  ===============  ==============  ===============  ===========
SRAM                     Reads a cycle,  Writes a cycle,  Reads a cycle,  Writes a cycle,  Clock edges
                         whole run       whole run        scoring         scoring          with CE low
=======================  ==============  ===============  ==============  ===============  ===========
``u_banks.u_bank[0]``    0.0436          0.0013           0.0469          0.0000           0
``u_banks.u_bank[1]``    0.0436          0.0013           0.0469          0.0000           0
``u_banks.u_bank[2]``    0.0436          0.0013           0.0468          0.0000           0
``u_banks.u_bank[3]``    0.0435          0.0013           0.0468          0.0000           0
``u_banks.u_bank[4]``    0.0434          0.0013           0.0467          0.0000           0
``u_banks.u_bank[5]``    0.0434          0.0013           0.0466          0.0000           0
``u_banks.u_bank[6]``    0.0433          0.0013           0.0466          0.0000           0
``u_banks.u_bank[7]``    0.0433          0.0013           0.0465          0.0000           0
Eight banks together     0.3478          0.0105           0.3738          0.0000           0
``u_queue.u_queue_ram``  0.0166          0.0074           0.0165          0.0050           0
``u_store``              0.0703          0.0040           0.0703          0.0039           0
=======================  ==============  ===============  ==============  ===============  ===========

==============================  ===============================  ======
Item                            Needed                           Seen
==============================  ===============================  ======
Bank reads                      68,073 requested by the scorer   68,073
Bank writes                     2,048 requested by the loader    2,048
Bank reads a scoring cycle      at most 1, 0.375 in full rounds  0.3738
Cycles with two banks enabled   0                                0
Enables that met no clock edge  0                                0
SRAM clock edges with CE low    0                                0
==============================  ===============================  ======

.. end sram accesses

The banks do exactly the accesses that the function needs. Every bank read answers a read request of the scorer
and every bank write a write of the loader, no cycle enables two banks, and 0.374 bank reads fall in a scoring
cycle, against 0.375 for full rounds. Neither a bank nor the store is ever clocked or enabled without an access,
because each has its own clock gate opened by its chip enable. No SRAM has its chip enable high without an access.

Until commit a3d4a89 the sample queue's macro hung on the queue's clock gate, which stays open whenever the DSP
port is ready, and was clocked with its chip enable low in 180,635 cycles, 92% of the run. Its view charges such an
edge like an access, so it drew 2.2 mW by its view at full load. It now has a clock gate of its own, opened by its
chip enable as for the banks and the store, and draws 0.18 mW.

Scan
----

In ``shift`` the tester holds ``scan_en`` high and drives ``clk`` and ``ring_clk`` at 100 MHz in phase.
``scan_en`` also holds every clock gate open. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, so a full load
or unload takes as many edges as the longest chain has flops. ASAP7 scan flops give only QN, so a chain with an odd
number of flops inverts. ``ransac.scan_chains.tsv`` lists every element in shift order with the count of inversions
up to its output, and ``ransac.scan_chains.def`` gives the same chains as a DEF SCANCHAINS section for test and
reordering tools, which the own scan check reads. Chain 0 starts with the 164 ``ring_clk`` flops and passes to the ``clk`` flops through one
lockup latch, which adds no edge.

.. begin scan chains

Generated by ``scripts/integration_tables.py`` from the scan chain definition of run 26.

=====  =====  ==============  =========
Chain  Flops  Lockup latches  Inverting
=====  =====  ==============  =========
0      1,477  1               yes
1      1,477  0               yes
2      1,477  0               yes
3      1,477  0               yes
4      1,477  0               yes
5      1,477  0               yes
6      1,477  0               yes
7      1,476  0               no
=====  =====  ==============  =========

.. end scan chains

The own scan check shifts 256 bits through every chain of the final netlist. No test patterns have been generated.

In ``func`` the chip must hold ``scan_en`` low and may tie ``scan_in`` low. Each ``scan_out[i]`` is then the QN of
its chain's last flop through a buffer, so it toggles with that flop's state and must not be read as a constant.

Revision 1
----------

Revision 1 of either grade adds the frame statistics registers, CANDIDATES (0x000A), ABORTED (0x000B) and
REVISION (0x000C), specified in ``doc/interface.rst``. The base macros read 0 at these addresses, and revision 1
reads 1 at REVISION, so software can tell the two apart. It was made by a functional ECO on each grade's routed
layout (``doc/plan.rst``, Revision 1), so every cell of the grade's layout stays in place and the macro drops into
the same place in the chip.

- Views: ``views/ransac_eco1/`` for the 800 MHz grade and ``views/ransac_900_eco1/`` for the 900 MHz grade, under
  the same file names as ``views/``. ``make GRADE=800 ECO=eco1`` and ``make GRADE=900 ECO=eco1`` build them into
  ``build/ransac_eco1/final/`` and ``build/ransac_900_eco1/final/``.
- Register map: CANDIDATES, ABORTED and REVISION are new. No other address changes, and every other register reads
  and writes as in the base macros.
- Clock tree: 248 of the 256 new registers sit behind 27 clock gates, whose test enable is ``scan_en`` as at the
  base's own gates, on three new leaf buffers behind one tap buffer on the tree above the configuration registers'
  branch. The other eight hang on a leaf of their own behind the same tap. The drop-in check holds the insertion at
  SS and FF within 5 ps of release 1.1's, as for the base grades. The tables below give each level's figures.
- Scan: the eight chains each take 32 more flops, 256 in all, so each chain grows from 1,476 or 1,477 flops to
  1,508 or 1,509 and the chains stay within one flop of each other. The chain definition in the level's views gives
  the new order, and the inversion of each chain follows its flop count. Test patterns of a base macro do not apply
  to revision 1.
- Not changed: the outline, every signal and supply pin (``make check-dropin`` holds the abstract to the pin map of
  record), the SRAMs, the port budgets, the modes, the constraints, the supply grid and the base's placed cells.

.. begin grade 800 eco1 insertion

Rising edge at the block's clock sinks, in ps: the earliest and latest from each timing model at a 20 ps transition
at the clock pin, and the mean at the registers from each hand-off SDC. Generated by ``scripts/dropin.py table``
from the record and the views of run 28.

============  =====  ======  =========  ======  ==============  ==========
Clock         Mode   Corner  Insertion  Record  800 MHz rev. 1  Difference
============  =====  ======  =========  ======  ==============  ==========
``clk``       func   FF      earliest   145.9   142.9           -3.1
``clk``       func   FF      mean       156.0   152.7           -3.3
``clk``       func   FF      latest     168.7   165.6           -3.2
``clk``       func   SS      earliest   228.9   225.5           -3.5
``clk``       func   SS      mean       247.4   245.9           -1.5
``clk``       func   SS      latest     266.2   263.1           -3.2
``clk``       shift  FF      earliest   146.0   142.8           -3.2
``clk``       shift  FF      mean       156.0   152.7           -3.3
``clk``       shift  FF      latest     168.8   165.5           -3.3
``clk``       shift  SS      earliest   228.9   225.5           -3.4
``clk``       shift  SS      mean       247.4   245.9           -1.5
``clk``       shift  SS      latest     266.2   263.1           -3.1
``ring_clk``  func   FF      earliest   48.2    48.1            -0.1
``ring_clk``  func   FF      mean       49.9    49.7            -0.2
``ring_clk``  func   FF      latest     55.6    55.5            -0.2
``ring_clk``  func   SS      earliest   76.7    77.0            +0.3
``ring_clk``  func   SS      mean       83.2    83.0            -0.2
``ring_clk``  func   SS      latest     89.9    90.3            +0.4
``ring_clk``  shift  FF      earliest   48.2    48.1            -0.1
``ring_clk``  shift  FF      mean       49.9    49.7            -0.2
``ring_clk``  shift  FF      latest     55.6    55.5            -0.2
``ring_clk``  shift  SS      earliest   76.7    76.9            +0.2
``ring_clk``  shift  SS      mean       83.2    83.0            -0.2
``ring_clk``  shift  SS      latest     89.9    90.2            +0.4
============  =====  ======  =========  ======  ==============  ==========

.. end grade 800 eco1 insertion

.. begin grade 900 eco1 insertion

Rising edge at the block's clock sinks, in ps: the earliest and latest from each timing model at a 20 ps transition
at the clock pin, and the mean at the registers from each hand-off SDC. Generated by ``scripts/dropin.py table``
from the record and the views of run 28.

============  =====  ======  =========  ======  ==============  ==========
Clock         Mode   Corner  Insertion  Record  900 MHz rev. 1  Difference
============  =====  ======  =========  ======  ==============  ==========
``clk``       func   FF      earliest   145.9   141.2           -4.7
``clk``       func   FF      mean       156.0   153.8           -2.2
``clk``       func   FF      latest     168.7   163.9           -4.8
``clk``       func   SS      earliest   228.9   225.0           -4.0
``clk``       func   SS      mean       247.4   247.8           +0.4
``clk``       func   SS      latest     266.2   262.9           -3.3
``clk``       shift  FF      earliest   146.0   141.2           -4.8
``clk``       shift  FF      mean       156.0   153.8           -2.2
``clk``       shift  FF      latest     168.8   163.9           -4.9
``clk``       shift  SS      earliest   228.9   225.0           -3.9
``clk``       shift  SS      mean       247.4   247.8           +0.4
``clk``       shift  SS      latest     266.2   263.0           -3.2
``ring_clk``  func   FF      earliest   48.2    48.7            +0.4
``ring_clk``  func   FF      mean       49.9    50.0            +0.1
``ring_clk``  func   FF      latest     55.6    56.1            +0.4
``ring_clk``  func   SS      earliest   76.7    77.7            +1.0
``ring_clk``  func   SS      mean       83.2    83.5            +0.3
``ring_clk``  func   SS      latest     89.9    90.9            +1.1
``ring_clk``  shift  FF      earliest   48.2    48.7            +0.4
``ring_clk``  shift  FF      mean       49.9    50.0            +0.1
``ring_clk``  shift  FF      latest     55.6    56.0            +0.4
``ring_clk``  shift  SS      earliest   76.7    77.6            +0.9
``ring_clk``  shift  SS      mean       83.2    83.5            +0.3
``ring_clk``  shift  SS      latest     89.9    90.9            +1.0
============  =====  ======  =========  ======  ==============  ==========

.. end grade 900 eco1 insertion

Software
--------

- After each compute reset, write THRESHOLD, MAX_SAMPLES and the table, then send correspondences.
- A write to the table between RUN entry and the end of the frame is answered with retry and leaves the table
  unchanged. The frame can end up to 2,732 cycles after ``pose_last`` (``interface.rst``, Correspondence port), so
  resend the write until it is taken.
- THRESHOLD and MAX_SAMPLES may be written at any time. They take effect at the start of the next frame.
- A ring master must leave empty slots, because the block puts its response into the next empty slot.
