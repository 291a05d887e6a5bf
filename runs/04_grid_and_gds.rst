Grid vias, SRAM abstracts and a slew at the limit
=================================================

Run 03 failed three DRC rules that stock blocks do not break. Runs 04 and 06 took them apart with the quick
sign-off (``--only`` placement, grid, electrical, slack, routing, macros, clocks and drc, with lvs added in run 06).

M7 width and V6 spacing
-----------------------

The grid joined the M6 straps directly to the M8 mesh. Both layers run horizontally, so wherever an M6 strap lay
under an M8 stripe the grid builder drew a via stack along the whole overlap. That left M7 bars across the full core
(2.2 to 206.1 um in x, 54 to 266 nm high), which broke M7.W.2, and rows of V6 arrays closer than 45 nm, which broke
V6.S.1-2-3.

We added vertical M7 straps, 0.544 um wide at a 10 um pitch, and connect M6 to M7, M7 to M8 and M8 to M9 only
where they cross. V6 keeps the cut pitch of 0.078 um. In run 04 both rules were gone.

M4 spacing at the SRAM pins
---------------------------

M4.S.2 stayed (54 markers in run 04). Every marker pairs an SRAM signal pin with the end of an M4 supply stripe of
the same macro, 24 nm away. For example the queue RAM's supply stripe ends at x = 84.118 um and its pin
``addr_in[1]`` starts at 84.142 um, and the same gap appears at the west edge of each east bank. Both shapes come
from the kit's LEF abstract, which ``scripts/merge_gds.py`` draws into the GDS for each SRAM, and sign-off reads
them as M4. No wire of ours is involved.

For run 06 we merged the GDS with each SRAM cell reduced to its boundary, as a stock block leaves a macro without
layout. Sign-off then took the SRAMs as black boxes with their LEF pins. DRC passed on its 59 windows and LVS passed.
Commit a4f5025, which added this record, also changed ``scripts/merge_gds.py`` so that the flow itself keeps only
the boundary layer of each SRAM cell. Run 08 was merged the same way and runs 09 to 11 by the flow, and sign-off's
DRC found no M4.S.2 marker in any of them.

Slew after routing
------------------

Run 04 failed the electrical check by one pin::

    fail slew/func/SS: 1 pins over; worst hold7085/Y 0.32 ns (at most 0.32)

The pin drives a hold buffer's routed wire. Our own extraction had it 1.7% inside the limit, and sign-off's went
just over. The route stage now runs ``repair_design`` with a 10% slew and capacitance margin after global routing,
and the ECO stage repairs any slew within that margin. In run 06 the worst slew at SS was 0.279 ns.

Results
-------

===========================  ===================  ===================  ===================
Figure                       Run 03               Run 04               Run 06
===========================  ===================  ===================  ===================
Setup slack, func SS         +87.6 ps             +87.7 ps             +87.9 ps
Hold slack, func FF          +6.0 ps              +5.2 ps              +5.1 ps
Worst slew at SS             not recorded         0.320 ns (fail)      0.279 ns
DRC markers judged           446                  54                   0
Cell area                    8,893 um2            8,894 um2            8,895 um2
LVS                          pass                 not run              pass
===========================  ===================  ===================  ===================

Run 08 repeated the quick sign-off of run 06 on the next layout, in which the scan swap also moves the test
enables of the inferred clock gates to ``scan_en``, with the GDS merged the same way and the DRC windows drawn with
a second seed. All nine checks passed, with setup slack +93.6 ps, hold slack +5.9 ps, a worst slew of 0.275 ns and
no DRC marker judged. The layout has 48,416 placed and 52,437 routed standard cells, counted as in run 01, and its
final DEF is byte for byte the one that run 09 rebuilt from an empty build folder. On it the own scan check passed
on all eight chains for the first time (``03_first_signoff.rst``).

A separate ``--only power,ir`` run on the same layout then passed with the new grid. The workload drew 32.6 mW
at TT (19.3 mW of it in the SRAMs, by their views), and the static drop was 0.77% on VDD (5.4 mV, at bank 1) and
0.61% on VSS against the limit of 3%. Both supplies were fed over their M9 pin shapes, since the configuration
names no bumps.

Not checked: the deck ran on 59 of 294 windows in each run, so 118 windows have been seen in all. The drop with
the chip's real bumps as sources was not run.
