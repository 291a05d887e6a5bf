Hand-off views checked against the layout
=========================================

Run 15 built the layout of run 14's sources with two changes and checked every hand-off view against it. The port
hold margin rose from 5 to 10 ps, because the first model check on run 09's layout found only 4.5 to 5.2 ps of hold
left at the ``corr_``, ``scan_`` and ``ring_in_`` ports at FF once the chip's own 5% clock variation was applied.
The hand-off SPEF is now extracted from the final DEF with sign-off's rules (``scripts/extract.tcl``). The layout
tool's own extraction had given about 16% more capacitance per net, and the resolved SDC then missed sign-off's
worst setup slack by 11 ps.

The flow ran at four threads, the views stage wrote four models (``func`` and ``shift`` at SS and FF), each in a
session of its own, and the whole sign-off ran with ``--record`` (18 minutes at eight cores).

::

    PASS  slack        36 of 36 items passed, 142 s
    PASS  clocks       16 of 16 items passed, 401 s
    PASS  mutants      2 of 2 items passed, 1045 s
    SIGNOFF PASS ransac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and so did the view file check. The model check failed:

::

    check models: FAIL (2476 of 5092 port figures outside 2 ps or 1%, first func_ss corr_last setup clk rise:
    layout -66.0 ps, model -68.1 ps)

Diagnosis
---------

Almost half of all port figures were off by 2.0 to 2.9 ps in the same sense. Inputs needed more setup and less
hold in the model, and outputs came later, so the model's clock reached its registers about 2 ps later than the
layout's. The models' insertion delay itself matched the port registers' mean exactly. Path reports of
``corr_last`` and ``corr_ready`` showed the difference at the clock pin. The ports' driving cell (``BUFx4``) put the
clock on the block's pin 19.0 ps after the edge in the top, where it sees the model's lumped 11.9 fF, and 24.1 ps
after it in the flat netlist, where it drives the 88 um net from the pin at the south edge to the root buffer at the
core's center, with 1.1 kOhm of wire. The ``ring_clk`` pin, 6 um from its root buffer, showed no such offset. With
a 15 ps transition on both clock pins in place of the driving cell, in a scratch session of ``func`` at SS, every
output figure agreed within 0.4 ps and every input outside ``ring_in_`` within the tolerance, which confirmed the
cause. Sign-off requires the driving cell on clock ports too, so the fix belongs in the layout
(run 16).

A model written by OpenROAD's ``write_timing_model`` from the same session was also tried and was worse, with
errors up to 30 ps.

Figures
-------

===================================  ===============  ===============
Figure                               Run 14           Run 15
===================================  ===============  ===============
Setup slack, ``func`` at SS          +70.8 ps         +70.9 ps
Hold slack, worst corner             +5.8 ps          +5.6 ps
Setup slack, ``shift`` at SS         +4,531 ps        +4,529 ps
Port skew, ``clk`` at SS             11.0 ps          10.8 ps
Hold buffers                         2,078            2,101
Routed standard cells (own check)    51,036           51,059
Cell area                            8,755 um2        8,758 um2
Power at TT, workload                30.6 mW          30.6 mW
IR drop, worst rail                  0.77%            0.77%
Port figures outside 2 ps or 1%      not checked      2,476 of 5,092
===================================  ===============  ===============

Not checked in this run: the hand-off SDC against sign-off's slacks (``check-handoff-sdc`` stopped because the
layout had been rebuilt with run 16's change before it ran) and the broken inputs of the view checks.
