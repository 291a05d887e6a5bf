Sign-off of the frozen RTL
==========================

Run 09 rebuilt the layout from an empty build folder at commit a4fc359, with the RTL frozen at 241c7e3, and ran the
whole sign-off with ``--record`` (21 minutes at eight cores) and the own checks (``make -k check-own``, 5 minutes).

Since run 03 the flow gained the M7 straps, the slew margin at routing, the ECO stage, the SRAM boundaries in the
GDS and the clock-gate test enables on ``scan_en``. The bench gained the checks that catch the surviving mutants,
and the RTL assertions now wait for a reset.

Sign-off passed 27 checks. ``drc`` failed on one item only::

    fail pending/*: nothing fails under the pending row ransac:drc: remove the row

The deck itself found no marker outside the stock rules on its 59 windows, so the row was removed. The mutants
check caught 30 of 30 drawn over all modules and 15 of 20 in control logic. The four control survivors (90, 92, 94,
109) change no port in any run; the reasons are in ``tb/README.rst``, and sign-off could not prove them.

=================================  ===============  ===============
Figure                             Run 03           Run 09
=================================  ===============  ===============
Setup slack, ``func`` at SS         +87.6 ps         +93.6 ps
Hold slack, worst corner            +6.0 ps          +5.9 ps
Clock skew, ``clk`` at SS           23.1 ps          19.5 ps
Routed standard cells               53,903           52,437
Cell area                           8,893 um2        8,835 um2
DRC markers beyond stock            446              0
IR drop, worst rail                 not run          0.77%
Power at TT, workload               not run          32.6 mW
Idle over full load (own check)     not run          6.1%
Scan shift, eight chains            fails            passes
=================================  ===============  ===============

Not checked: DRC outside the sampled windows, IR drop with the chip's real bump positions, and the SRAMs' own
timing and power beyond the kit's typical views.
