Queue RAM clock gate and a whole sign-off of the new layout
===========================================================

Counting each SRAM's accesses in the workload (``make check-sram-access``, ``doc/integration.rst``) found that no
bank was enabled without an access, but that the queue RAM saw 180,635 clock edges with its chip enable low, 92.3%
of the cycles out of reset. It shared the queue's clock gate, which stays open whenever the DSP port is ready, and
its view charges every clock edge like an access: 2.17 mW at full load by the view, against 0.23 mW for a bank.
That report is the reason for the first RTL change since the freeze at 241c7e3. Commit a3d4a89 gives the queue RAM a
clock gate of its own, opened by its chip enable as the banks and the store have, with ``scan_en`` on its test
enable. The access check now judges all ten SRAMs and finds no edge with the enable low; on the RTL of 241c7e3 it
fails with ``u_queue.u_queue_ram clocked 180,635 times with CE low``.

Run 14 built that RTL with the flow of runs 12 and 13 (scan regrouping, one hold repair, soft pin-side keep-outs)
at four threads, and ran the whole sign-off with ``--record`` in the project's folder (``-D build=build/t3``,
20 minutes at eight cores) and ``make -k check-own``. The outline held: the netlist fills 46.97% of the fixed core.

Sign-off passed 28 checks, the lock and the four goals among them; ``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` were not applicable, the last because the run recorded. Every own check passed.

===================================  ===============  ===============
Figure                               Run 09           Run 14
===================================  ===============  ===============
Setup slack, ``func`` at SS          +93.6 ps         +70.8 ps
Hold slack, worst corner             +5.9 ps          +5.8 ps
Setup slack, ``shift`` at SS         +4,637 ps        +4,531 ps
Clock skew, ``clk``                  19.5 ps          18.2 ps
Port skew                            10.0 ps          11.0 ps
Routed standard cells                52,437           51,036
Hold buffers                         3,676            2,078
Cell area                            8,835 um2        8,755 um2
Wire length                          353,993 um       369,684 um
Timed endpoints                      52,078           65,504
Power at TT, workload                32.6 mW          30.6 mW
SRAMs by their views                 19.3 mW          17.3 mW
Idle over full load (own check)      6.1%             6.5% (0.876 of 13.465 mW)
IR drop, worst rail                  0.77%            0.77%
SLVT share (own check)               1.4%             1.8%
DRC markers beyond stock             0                0
===================================  ===============  ===============

The timed endpoints grew because ``scan_en`` is free in ``shift`` now. The setup margin went to the scan
regrouping and the single hold repair (run 12). The idle power rose by 0.055 mW, the new gate's own clock load; the
SRAMs' view power fell by 2 mW.

Still open after this run: the hand-off views were not yet checked against the layout, which run 15 did.
