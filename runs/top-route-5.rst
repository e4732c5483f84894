top-route-5: the top on the resized bank, with supply pairs and no crosstalk buffering
======================================================================================

The top was rebuilt from synthesis to GDS (``make gds-top``, 6 to 8 threads)
on the views of the bank of bank-signoff-4, whose outline grew to
160.38 x 81.27 um. Three changes went in together, each for a miss of
top-signoff-1 or top-route-3.

Supply pairs over the banks' centre lines
-----------------------------------------

top-signoff-1 found 4.70% of IR drop on VDD and 4.82% on VSS against the
top's 2%, at the centres of banks 1 and 0, and 507 markers of rule M6.W.2
(no M6 shape taller than 0.64 um) at the stacked vias under the 1.2 um M8
straps. The grid script now builds M8 as VDD and VSS pairs, 0.544 um wide and
1.08 um apart from centre to centre, a pair every 5.4 um, with no M6 straps.
The floorplan script puts every bank's centre line on one phase of that
pitch: the channel between banks 0 and 1, and the one under the notch, are
10.53 um (from 11.88), and the top logic region is 140.4 um tall. A check
after the grid (``flow/scripts/top_pdn_check.tcl``) measures each bank's
centre line to the nearest M8 strap of either net and stops the floorplan
over 0.5 um. It stopped the first two trials, whose offsets put a strap on
the line and the other net 0.540 and 0.812 um away, and passed the third at
0.268 um for all four banks.

Buffering against crosstalk
---------------------------

The repair on global routes (top-grt-5) reported 21,345 nets "into or over
blocks that need sharper edges" (RSZ-9972) and buffered 21,119 of them with
22,480 buffers, to 105,059 cells, and setup missed by 121.7 ps on the L2
outputs. No limit of the specification or of the sign-off asks for those
buffers. With the router's noise cures turned off (``tools/router_settings.tcl``,
before the global route) the same database (top-grt-6) took 5 buffers and
2,837 hold buffers, 82,343 cells, and missed setup only on the ``rst_n`` to
``req_ready`` feed-through (-34.5 ps); the next path had +17.1 ps.

Top logic utilization
---------------------

The own check of the top logic region counted fillers and decaps as used
area, so every routed top read about 95% (95.3% in top-route-3). Without
them the routed top of top-route-5 reads 59.5% against the ceiling of 65%
(55.5% when placed).

Results
-------

==========================================  ============  ============
Figure (flow's reports)                     top-route-3   top-route-5
==========================================  ============  ============
Setup WNS, func, SS (ps)                    -31.4         -22.9
Hold WNS, func, FF (ps)                     -26.0         -27.3
Worst other path (ps)                       +6.5          +17.0
Global route overflow (tracks)              413           109
Router markers                              0             0
Cells                                       103,541       82,343
Clock latency, skew, SS (ps)                562.6, --     563.1, 90.5
==========================================  ============  ============

Every setup and hold miss of top-route-5 lies on the ``rst_n`` to
``req_ready`` feed-through, whose two port delays the router's timer counts
from one register's late and early clock arrival (top-cts-1).
