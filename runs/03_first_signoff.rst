First whole sign-off
====================

Run 03 is the first whole sign-off run, on the layout of run 02 (six lanes, RTL of 417aee1). It took about
13 minutes at eight cores.

Timing, layout and equivalence passed at the first try:

======================  ======================================================
Check                   Figure
======================  ======================================================
slack                   setup +87.6 ps at SS, hold +6.0 ps at FF (``func`` and ``shift``)
clocks                  latency 244 ps at SS, skew 23 ps, clock-pin slew 23 ps
placement               53,903 placed cells, 49.7% utilization of a 204.0 x 127.4 um core
routing, lvs, macros    no router violation, no open or short, SRAMs on the grid
rtl, equiv              final netlist equal to the RTL and to the synthesized netlist
======================  ======================================================

These failed:

- bench, coverage, mutants, gatesim, power and ir. The bench did not compile in sign-off's simulator build,
  which splits its C++ output (``'__Vfork_1__sync' was not declared``). The cause was the fork in the bench task
  that pulses both resets together. It now lays the two pulses out in time order, and the twelve runs pass in
  about 7 s together.
- structure: the scan lockup latch was not listed. It is now listed under ``[[allow]]`` with its reason.
- crossings: 117 crossings of the configuration handshake had no entry. They are listed now as two
  synchronisers (request and acknowledge, compute reset state) and two qualified groups (request data, answer).
- drc, with three rules that stock blocks do not break::

    rule/M4.S.2: 74 of 'Min. horizontal spacing between M4 : 40nm'
    rule/M7.W.2: 4 of 'Max. horizontal width of M7 : 640nm'
    rule/V6.S.1-2-3: 368 of 'Min. spacing between V6 : 45nm' (in the grid's via arrays)

  All three sit in the power grid's straps and via arrays. They go to the grid script.

After the bench and configuration fixes, ``--only crossings,structure`` and ``--only lock,design,bench`` pass,
and ``--only coverage,mutants`` gives coverage above 90% of lines and branches and 13 of 20 control mutants caught
(the bar is 14).

Not run in this record: gatesim, power and ir on a working bench, which need the next whole run.
