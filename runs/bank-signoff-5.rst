bank-signoff-5: the bank with 0.216 um supply straps
====================================================

The top missed its 2% share of IR drop at the centre of each bank
(top-signoff-4). The command's segment currents put most of that drop inside
the bank's own pins: each 0.12 um M5 strap carried 2.4 mA for 0.56 um from
the bank's centre line to the nearest stack of vias, about 5 mV, and the
single column of cuts in each stack took another 6 mV or so.

Change
------

``flow/scripts/bank_pdn.tcl`` now draws the M5 straps 0.216 um wide, the next
width that the grid generator accepts on M5 (it lists 0.024, 0.120, 0.216,
0.312 um and so on), which is also an odd multiple of the minimum width as
rule M5.W.3 asks. The rails' stacks from M2 keep two columns of cuts
(``-max_columns 2``), so the M3 landings stay as narrow as before. The top's
stacks onto the bank pins now span the wider strap. The clock tree of the
rebuilt bank has a pair of inverters in its trunk, where the hook that hangs
the data macros on a leaf buffer followed buffers only and stopped the
clock tree stage (``FLW-0941``); the hook now walks through inverters and
counts them (bank-route-5 is the first build with both changes).

Results
-------

``make gds-bank views-bank`` rebuilt the bank in 3.5 minutes. The flow's
report (``make route-bank``) gave +32.2 ps of setup slack at SS and +11.1 ps
of hold slack at FF, with no router marker. The sign-off command's whole run
(``signoff run signoff/sfw_bank.toml -j 6``, 26 minutes, beside the top's
flow) passed every check but ``record``, which found the wire length 2.1%
over the figure of bank-signoff-4 in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       14 of 15 items passed, 0 s
           fail wire_length_um: 3.4378e+05, recorded as 3.368e+05 (within 6.74e+03)

==================================  ==============  ==============
Figure                              bank-signoff-4  bank-signoff-5
==================================  ==============  ==============
Setup slack, func SS (ps)           +49.6           +41.4
Hold slack, func FF (ps)            +13.2           +10.8
Setup slack, shift SS (ns)          +4.56           +4.55
Wire length (um)                    336,802         343,784
Cells, routed                       30,025          30,092
Utilization, routed                 54.2%           54.3%
IR drop, worst supply               0.72%           0.71% (4.95 mV)
Clock latency, skew (ps)            294, 44.3       284, 53.7
Power, typical corner (mW)          48.3            48.5
DRC markers beyond stock rules      0               0
==================================  ==============  ==============

The run's folder was emptied soon after by a start of the command that was
stopped at once. The figures above come from its ``report.json``, copied
before that, and from its console log. The next whole run, from a clean
checkout, writes the figures to ``runs/signoff.csv`` (``--record``).
