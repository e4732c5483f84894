top-signoff-4: whole sign-off of top-route-8
============================================

The sign-off command ran whole on the GDS of top-route-8 (``signoff run
signoff/almond_sfw.toml -j 8 --record``, ``patience = 3``), built by the
flow of commit ``6f9f3f9``: the bank of bank-signoff-4, M8 supply pairs of
0.672 um straps with 1 um between them every 5.4 um, and M5 straps every
5.4 um. The flat timing session and the grid trial of top-route-9 shared the
machine for part of it. It took 115 minutes and ended ``SIGNOFF FAIL``:
28 checks passed, ``ir`` was open and ``drc`` failed.

- ``drc`` failed only on its pending row: no marker of ``M6.W.2`` is left,
  so the command asks for the row to be removed. No rule beyond those that
  stock blocks break has a marker in the 340 windows that it drew.
- ``ir``: 2.13% on VDD (14.9 mV) and 2.20% on VSS (15.4 mV), both at
  ``u_bank0``, against 2%. The command's segment currents show each bank
  strap at the worst point feeding 2.4 mA up 0.56 um of its own 0.12 um M5
  strap to one stack of vias under the nearest M8 strap of its net. With
  1 um between the straps of a pair, that strap's edge lies 0.5 um from the
  centre line. The trial of top-route-9 halves the pair pitch to 2.7 um, so
  a second strap of each net stands within 2 um, and brings 0.25 um between
  the straps' edges and the centre line.

The other checks passed, among them:

==========================================  =======================================
Figure                                      Value
==========================================  =======================================
Setup slack, func SS                        +13.8 ps (``l2_ready`` to the L2 skid)
Hold slack, func FF                         +12.4 ps (a scan shift in the queue)
``rst_n`` to ``req_ready``, SS and FF       setup +61.3 ps, hold +18.5 ps
Setup and hold, func TT                     +77.7 ps, +20.6 ps
Shift mode, SS setup and FF hold            +4.05 ns, +12.4 ps
Port register skew, SS (limit 50 ps)        47.1 ps
Clock latency and skew, register tree       565 ps, 79.3 ps
Clock slew, TT (limit 60 ps)                46.1 ps
Coverage, lines and branches                99.6%, 99.4%
Mutants caught, all and control             96.7%, 75.0%
Cells (top's own, placed), all levels       84,350, 148,234
Power (estimate, typical-only macro views)  239.3 mW
==========================================  =======================================

Trial for the IR miss (top-route-9)
-----------------------------------

In a second checkout with the bank's sign-off report copied beside it (the
top counts each bank with the power of that report; an earlier trial,
top-route-7, lacked it, so its banks drew nothing and its IR figures of
0.93% and 1.04% do not hold), the grid was tried twice with the sign-off
command's IR check alone (``--only ir``):

=====================================  ===============  ===============
Grid                                   VDD              VSS
=====================================  ===============  ===============
Pairs every 5.4 um, 0.5 um apart       1.96% (13.7 mV)  2.05% (14.4 mV)
Pairs every 2.7 um, 0.5 um apart       1.53% (10.7 mV)  1.57% (11.0 mV)
=====================================  ===============  ===============

The second routed with no router marker. Its global route overflowed by
about 1,090 tracks, against 109 with pairs every 5.4 um, because the stacked
vias under twice as many M8 straps chop more M6 tracks; detailed routing
cleared it. The main flow now builds that grid (top-route-9).
