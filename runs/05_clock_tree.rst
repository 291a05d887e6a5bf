Clock tree and SRAM clock pins
==============================

We measure the tree with ``scripts/clock_report.tcl`` (``make clock-report``), once for each corner on the final
database and its SPEF. It prints the insertion delay at the registers, at the SRAM clock pins and at the port
registers, the skew over them, and how far the port registers lie from the register mean. Port registers are found
by walking from each data port through buffers and simple gates to the first register, so scan, reset and clock
ports are left out.

The tree is built by the flow's tree builder with a skew limit of 30 ps. The notes of ``signoff help closing``
warn that SRAMs can end up on a macro tree of their own, clocked well before the registers, and suggest taking
their clock pins off before the tree and hanging them on the register tree after it. Run 05 tried that on the
layout of run 04.

Trial
-----

``flow/cts.tcl`` disconnected the clock pin of each of the ten SRAMs, built the tree, and reconnected each pin to
the leaf net of its own gated branch nearest to the pin. Eight banks and the store have a gate that clocks the SRAM
alone, so their pins went back onto the gate output. The queue RAM joined ``clknet_leaf_3__012457_``, a leaf that
also clocks 53 registers.

=============================================  ================  ================
clk at SS                                      Run 04 (kept)     Run 05 (trial)
=============================================  ================  ================
Registers, min to max (mean)                   245.2 to 272.7    240.0 to 330.2
                                               (263.7)           (259.4)
SRAM clock pins, min to max (mean)             240.0 to 262.8    243.1 to 335.9
                                               (252.8)           (316.0)
Port registers, min to max                     249.9 to 270.1    242.4 to 283.3
Skew over registers and SRAM pins              32.7 ps           95.9 ps
Port registers, farthest from register mean    13.8 ps           23.9 ps
Skew at FF                                     18.8 ps           54.7 ps
Hold buffers from the tree stage               2,381             2,540
Setup and hold slack after routing             +70.8, +5.5 ps    +76.1, +4.1 ps
=============================================  ================  ================

The trial is worse. With the pins connected, the SRAMs already arrive inside the register range, about 11 ps
ahead of the register mean at SS and 6 ps at FF, so there is no early macro tree to correct. With a pin taken off,
a bank's gate drives nothing while the tree is built, and the gate appears to be balanced as if it were a register
itself. The SRAM then rejoins one gate delay and its wire later, 57 ps after the register mean on average. The queue RAM's pin adds its load to a register leaf, which delays those
registers too. We therefore keep the SRAM clock pins connected while the tree is built.

Clock wire estimate
-------------------

``set_wire_rc -clock -layer M5`` made no difference with our router. A run without it (through a settings file
that skipped only that command) gave a tree database identical byte for byte. The tree stage's log says that
clock trunks are priced by the layers on which they will be routed, whatever the clock wire setting. The line
stays in ``flow/cts.tcl`` for tools that do use it.

Figures of the kept tree
------------------------

These are from the final layout of run 06.

================  =========================  ======================  =====================  =======
Clock, corner     Registers (mean)           SRAM clock pins         Port registers         Skew
================  =========================  ======================  =====================  =======
clk, SS           245.0 to 272.6 (263.6)     240.0 to 262.3          249.8 to 270.2         32.6 ps
clk, FF           140.0 to 158.1 (151.7)     139.3 to 153.5          143.9 to 155.1         18.8 ps
ring_clk, SS      86.4 to 93.3 (88.6)        none                    87.2 to 91.5           6.9 ps
ring_clk, FF      50.9 to 54.8 (52.7)        none                    51.7 to 54.1           3.9 ps
================  =========================  ======================  =====================  =======

In run 08, where the scan swap also moves the test enables of the inferred clock gates to ``scan_en``, the skew
of ``clk`` at SS fell to 31.4 ps over registers and SRAM pins and 22.0 ps over registers, with the port registers
within 6.6 ps of the register mean (5.1 ps at FF).

The gated branches of the root gates are balanced against the port registers by the skew limit alone. The port
registers of ``clk`` lie at most 13.8 ps from the register mean at SS and 7.7 ps at FF. Sign-off's clocks check
passed on runs 03, 04, 06 and 08 (run 08: clock skew 19.5 ps, port skew 8.4 ps against 62.5, clock-pin slew
22.1 ps against 60).

Not checked: the trial layout was not given to sign-off, and its figures are the flow's own.
