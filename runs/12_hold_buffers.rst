Hold buffers by cause
=====================

The final layout of run 09 held 3,676 hold buffers, 7% of its routed cells: by its logs the tree stage had
inserted 2,327 with a 5 ps margin and routing 1,349 more. We counted them with ``make hold-census`` (``scripts/hold_census.tcl`` and
``scripts/hold_census.py``). Each buffer is followed to the endpoints it serves, through any string of hold buffers,
and its source is traced back past port buffers. The buffers are then taken out in the same session, and every
endpoint's hold slack at FF and SS is compared with and without them. Both timings use the placement estimate of
the wires, so they compare with each other but not exactly with the routed extraction.

Run 09
------

===========================  ===========  ==============  ===============  =====  ========
Endpoint served              Fails at FF  Padded to 5 ps  Passes without   Total  Area um2
===========================  ===========  ==============  ===============  =====  ========
Scan hop, other leaf net     414          771             1,188            2,373  142.0
Register to register         194          132             342              668    47.3
SRAM input pin               206          43              76               325    22.8
Port input                   158          14              97               269    21.5
Several kinds                30           8               3                41     2.7
All                          1,002        968             1,706            3,676  236.2
===========================  ===========  ==============  ===============  =====  ========

No buffer served an endpoint that failed at SS only, a clock gate enable or an output port. Two thirds of the
buffers sat on scan hops, where a chain passed from one register to the next register of the serpentine on a
different gated branch of the tree. The chains were stitched by location before the tree, so about two hops in
three changed leaf net, and each hop whose capturing register was clocked later than its launching one needed
delay. About half of all buffers served endpoints that pass without them. Hold had been repaired twice, after the
tree on the placement estimate and after global routing on the routing estimate, each time to a 5 ps margin on
every endpoint.

Changes
-------

- After the tree, ``flow/scan_order.tcl`` takes each run of 48 registers along a chain and groups it by leaf clock
  net, latest mean arrival first. Hops inside a group see no skew, and hops between groups go from a later clock to
  an earlier one. Only the hop into the next window can go the other way. The last register of each clock domain
  stays in place, so the lockup latch, the scan output and the rule on first synchronizer stages are unchanged.
  Hops between leaf nets fell from 7,792 to 3,388.
- Hold is repaired once, after global routing, where the wire estimate is closest to the extraction.
- Internal paths are repaired to the hold check itself, with no margin. For the repair, every port's hold bound is
  tightened by 5 ps (``port_hold_margin``), so the ports keep the margin that the chip's own clock variation needs.
  The ECO stage measures and repairs hold in the same way.

Trial
-----

The trial ran the changed flow on the RTL of run 09 to the final layout, at eight threads, and sign-off's slack,
clocks, electrical and parasitics checks on it (``-D build=build/t1``). The idle power comes from ``make check-idle``.

===========================  ===========  ==============  ===============  =====  ========
Endpoint served              Fails at FF  Padded to 5 ps  Passes without   Total  Area um2
===========================  ===========  ==============  ===============  =====  ========
Scan hop, other leaf net     61           177             378              616    37.0
Register to register         320          143             362              825    58.2
SRAM input pin               218          54              56               328    21.5
Port input                   225          5               129              359    28.1
Several kinds                4            2               0                6      0.4
All                          828          381             925              2,134  145.2
===========================  ===========  ==============  ===============  =====  ========

===================================  ===============  ===============
Figure                               Run 09           Trial
===================================  ===============  ===============
Hold buffers                         3,676            2,134
Hold buffer area                     236.2 um2        145.2 um2
Routed standard cells                52,437           50,899
Standard-cell area, no taps          8,835 um2        8,746 um2
Setup slack, ``func`` at SS          +93.6 ps         +74.7 ps
Hold slack, worst corner             +5.9 ps          +5.1 ps
Clock skew, ``clk`` at SS            19.5 ps          19.7 ps
Port skew                            10.0 ps          10.5 ps
Idle standard-cell power             0.820 mW         0.821 mW
Full-load standard-cell power        13.450 mW        13.483 mW
===================================  ===============  ===============

The scan hops lost three buffers in four. Register and port endpoints gained buffers. The single repair inserts
them after global routing, where the estimate gives more wire delay to the clock than to short data paths, and the
ports now keep their 5 ps from a tightened bound. The power is unchanged within the noise of the activity: the hold
buffers are small cells, and the scan hops toggle only in shift, so their removal saves area and legalization room
rather than functional power. Setup lost 19 ps. The tree stage now repairs setup with the clocks propagated, which
it did not before, and the worst path moved.

Still open
----------

- About 900 buffers serve endpoints that pass by more than 5 ps without them by the placement estimate. The repair
  saw the global-routing estimate, so that count is not a count of excess buffers, and we did not time each buffer
  against the extraction.
- The window of 48 registers was chosen so that a window spans about 13 um of a scan band. It was not varied.
