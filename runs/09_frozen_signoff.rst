Sign-off of the frozen RTL
==========================

Run 09 rebuilt the layout from an empty build folder at commit a4fc359, with the RTL frozen at 241c7e3, and ran the
whole sign-off with ``--record`` (21 minutes at eight cores) and the own checks (``make -k check-own``, 5 minutes).

Since run 03 the flow gained the M7 straps, the slew margin at routing, the ECO stage, the SRAM boundaries in the
GDS and the clock-gate test enables on ``scan_en``. The bench gained the checks that catch the surviving mutants,
and the RTL assertions now wait for a reset. The synthesized netlist is byte for byte that of run 02, and the final
DEF byte for byte that of run 08.

Sign-off passed 27 checks and failed ``drc`` on one item only::

    fail pending/*: nothing fails under the pending row ransac:drc: remove the row
    SIGNOFF FAIL ransac (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The deck itself found no marker outside the stock rules on its 59 windows, so the row was removed. ``record`` was
not applicable because ``--record`` wrote this run's 19 figures to ``runs/signoff.csv`` instead of comparing them.

The mutants check drew 32 mutants over all modules, proved 2 of them equivalent and caught the other 30. In
control logic it drew 21: mutant 99 was proved equivalent, 16 were caught and 4 survived (90, 92, 94 and 109), so
16 of 20 were caught against a bar of 14. The survivors change no port in any run. The reasons are in
``tb/README.rst``, and sign-off could not prove them. The earlier ``--only mutants`` run on the bench of commit
586c694 had caught 15 of 20, with mutant 99 among the survivors.

The cells are counted as in run 01. Run 03 judged run 02's layout, so its placed counts are run 02's.

==================================================  ==================  ==================
Figure                                              Runs 02 and 03      Run 09
==================================================  ==================  ==================
Setup slack, ``func`` at SS                         +87.6 ps            +93.6 ps
Hold slack, worst corner                            +6.0 ps             +5.9 ps
Clock skew, ``clk`` at SS                           23.1 ps             19.5 ps
Synthesized standard cells (``synth_cells``)        45,208              45,208
Of them without buffers and ties (``logic_cells``)  45,158              45,158
Placed standard cells, taps aside                   49,903              48,416
Of them tie cells                                   1,648               47
Routed standard cells, fill, decap and taps aside   53,903              52,437
Standard-cell area, taps aside                      8,893 um2           8,835 um2
DRC markers beyond stock                            446                 0
IR drop, worst rail                                 not run             0.77%
Power at TT, workload                               not run             32.6 mW
Idle over full load (own check)                     not run             6.1%
Control mutants caught                              13 of 20 (note)     16 of 20
Scan shift, eight chains (own check)                every chain wrong   passes
==================================================  ==================  ==================

The run 03 mutant figure is from the ``--only coverage,mutants`` run after the bench was mended, since run 03's
own mutants check did not build. The placed count fell by 1,487 although the netlist is the same, chiefly because
the 1,601 tie cells on the clock gates' test enables went (``03_first_signoff.rst``). The 45,208 of
``runs/signoff.csv`` is sign-off's count of the synthesized netlist without the ten SRAMs, which
``synth/synth_results.txt`` lists as 45,218 cells.

Not checked: DRC outside the sampled windows, IR drop with the chip's real bump positions, and the SRAMs' own
timing and power beyond the kit's typical views.
