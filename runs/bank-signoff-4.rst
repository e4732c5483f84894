bank-signoff-4: the bank on an outline sized for its routed area
================================================================

The bank was routed at 58.5% utilization in bank-signoff-3, against the
specification's 54% +- 2, although it was placed at 54.1%. The outline had
been sized for placement only: the clock tree and hold repair, mostly on scan
paths, then added 510 um2 of cells (4,802 um2 placed, 5,312 um2 routed).

Change
------

``scripts/bank_outline.py`` now sizes the core for the routed bank. It takes
the placement's growth (3.5% of the synthesized cell area, scan flops
counted) and, as ``--later-growth``, that of the tree and hold repair (11% of
the placed cell area, from the figures above). It writes the routed target
(``BANK_TARGET_UTILIZATION`` = 0.54) and the share that it plans for
placement (``BANK_PLACED_UTILIZATION`` = 0.497). The placed check in CI
holds the placed bank to the second, and the own target check on the routed
bank (``--stage routed``) to the first, both within 2 points. The synthesized
netlist is that of bank-synth-3.

Results
-------

``make gds-bank views-bank`` took 3 minutes on 8 threads; the sign-off
command's whole run (``signoff run signoff/sfw_bank.toml -j 8 --record``)
took 22 minutes and gave ``SIGNOFF PASS``.

=====================================  ==================  ==================
Figure                                 bank-signoff-3      bank-signoff-4
=====================================  ==================  ==================
Die (um)                               154.44 x 78.30      160.38 x 81.27
Core (um2)                             11,595              12,517
Utilization, placed (flow)             54.1%               50.1%
Utilization, routed (sign-off)         58.5%               54.2%
Cells, routed                          30,110              30,025
Setup slack, func SS (ps)              +32.5               +49.6
Hold slack, func FF (ps)               +13.1               +13.2
Setup slack, shift SS (ns)             --                  +4.56
IR drop, worst supply                  0.82%               0.72% (5.05 mV)
Power, typical corner (mW)             48.4                48.3
Clock latency, skew (ps)               --                  294, 44.3
Clock slew, typical (ps)               38.4                35.4
Coverage, lines and branches           --                  100%, 100%
Mutants, all and control               --                  93.3%, 90.0%
DRC markers beyond stock rules         0                   0
=====================================  ==================  ==================

The flow's own reports (``make route-bank``) give +27.9 ps of setup slack at
SS and +13.6 ps of hold slack at FF on the extracted routed bank, 394 tracks
of overflow at global route and no marker after detailed routing. Power and
IR drop rest on the data macros' typical-only model and are estimates.

The command's report is excerpted in ``excerpts/sfw_bank-signoff.txt``.
