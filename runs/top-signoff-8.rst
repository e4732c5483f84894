bank-signoff-6 and top-signoff-8: make signoff from a clean checkout
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one call in a fresh clone of
commit ``0fbce6d``, with an empty build folder, on 8 threads. It rebuilt the
bank to GDS and views (bank-route-5's layout, byte for byte the same DEF),
the top to GDS (top-route-11's layout, the same DEF), ran the sign-off
command whole on each level and then the own checks. The clone was brought to
commit ``5a8095c`` before the own checks started, to take the flat timing
check's fix for outputs without a net; no flow input differs between the two
commits. The whole call took 141 minutes.

Results
-------

The bank ended ``SIGNOFF PASS`` (26 checks passed; ``lock`` not applicable,
since the clone had no lock beside it, and ``record`` written, not compared).
Its figures equal those of bank-signoff-5. The lock was compared in the main
checkout on its own (``--only lock``) at both levels, and passed.

The top ended ``SIGNOFF FAIL`` on one check:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5381 s
           fail rule/M4.W.3: 733 of 'M4 vertical width may not be an even integer
           multiple of its minimum width' at (31.06, 217.66) in almond_sfw, ...;
           stock blocks have none
   SIGNOFF FAIL almond_sfw (not signed off): 28 passed; failed: drc; not
   applicable: lock, frozen, antenna, rebuilt, record

==========================================  ===================  ===================
Figure                                      top-signoff-4        top-signoff-8
==========================================  ===================  ===================
Setup slack, func SS                        +13.8 ps             +17.0 ps
Hold slack, func FF                         +12.4 ps             +13.5 ps
``rst_n`` to ``req_ready``, SS and FF       +61.3 ps, +18.5 ps   +62.9 ps, +17.9 ps
Setup and hold, func TT                     +77.7 ps, +20.6 ps   +79.0 ps, +22.4 ps
Shift mode, SS setup and FF hold            +4.05 ns, +12.4 ps   +4.03 ns, +13.5 ps
Port register skew, SS (limit 50 ps)        47.1 ps              49.8 ps
Clock latency and skew, register tree       565 ps, 79.3 ps      564 ps, 77.7 ps
Clock slew, TT (limit 60 ps)                46.1 ps              41.1 ps
IR drop, VDD and VSS (limit 2%)             2.13%, 2.20%         1.20%, 1.25%
Power (estimate)                            239.3 mW             240.5 mW
Cells, synthesis and placed                 59,002, 84,350       58,768, 83,579
Wire length                                 987,041 um           1,042,170 um
Coverage, lines and branches                99.6%, 99.4%         99.6%, 99.4%
Mutants caught, all and control             96.7%, 75.0%         96.7%, 75.0%
DRC rules beyond those of stock blocks      none                 M4.W.3, 733
==========================================  ===================  ===================

The top's synthesis gave 234 fewer cells than at the freeze, since it reads
the bank's timing view, which changed with the bank's layout.

Cause of the DRC miss
---------------------

Every marker lies over a data macro of a bank, where the bank grid's M5
straps cross the macros' M4 supply pins. The pins are 96 nm tall. With the
0.12 um straps the grid generator joined them with a via whose M4 landing
was 24 nm tall. With the 0.216 um straps it takes the kit's wide power via
rule (``M5_M4widePWR0p864``), two rows of bar cuts, and an M4 landing that
covers the whole pin, 96 nm tall, an even multiple of M4's minimum width of
24 nm. The macros have no layout, so that landing is the only M4 there. In a
trial of the grid alone, ``-max_rows 1``, ``-dont_use_vias`` for the wide
rule, ``-fixed_vias VIA45`` and ``-min_width_layers M4`` all kept the 96 nm
landing. The bank's own run checked 36 of its 153 DRC windows and found no
M4.W.3 marker, so its windows cannot have covered those vias; which windows
it drew was not looked into.

The fix is still to come: either vias onto the macro pins whose M4 landing is
an odd multiple of 24 nm, drawn by a hook after the grid, or a scripted
change of those vias on the routed bank, which leaves its signal routing and
timing as they are. Either needs new sign-off runs at both levels.

Own checks
----------

The own checks ran at the end of the same call on the final databases of
both levels; their results are in ``doc/own_checks.rst``.
