bank-route-6: single bar vias onto the data macros' pins
=========================================================

top-signoff-8 failed rule M4.W.3 at 733 vias from the bank's 0.216 um M5
straps onto the data macros' 96 nm M4 supply pins, whose M4 landing covers
the whole pin. The grid generator's own options kept that landing in a trial
of the grid alone (``runs/top-signoff-8.rst``).

Change
------

A hook after the bank's grid (``flow/scripts/bank_macro_vias.tcl``, as
``POST_PDN_TCL``) finds every via whose M4 height is an even multiple of
M4's 24 nm minimum width and replaces it with one bar cut, 216 x 24 nm,
under M4 and M5 landings 72 nm tall, inside the pin. On the rebuilt bank it
found one such via kind and replaced 748 vias:

.. code-block:: text

   bank_macro_vias: 1 via kinds with an even M4 height: via4_5_216_96_2_1_250_58
   bank_macro_vias: 748 vias onto the macro pins replaced

Results
-------

A second checkout of this flow rebuilt the bank (``make gds-bank
views-bank``, 4 minutes). The sign-off command then ran some checks on it,
each with its own output folder: ``--only ir,lvs,grid,drc`` (bank-signoff-7)
and ``--only drc --seed 7`` (bank-signoff-8), which draws 36 other windows.

==================================  ==============  ====================
Figure                              bank-route-5    bank-route-6
==================================  ==============  ====================
Setup slack, func SS (flow, ps)     +32.2           +54.6
Hold slack, func FF (flow, ps)      +11.1           +12.9
Global route overflow (tracks)      551             490
Router markers                      0               0
Cells, area with the macros (flow)  30,097, 6,733   30,455, 6,803 um2
IR drop, VDD and VSS                0.67%, 0.71%    0.69%, 0.70%
Grid, LVS                           pass            pass
DRC, 36 windows and 36 others       pass            pass, pass
==================================  ==============  ====================

Neither DRC sample shows that the vias onto the macros' pins are clean now.
The default sample found no marker at the old vias either (bank-signoff-6),
and the second one was not run on the old layout. The new landings are
72 nm tall, an odd multiple of 24 nm. The top has
not been rebuilt on this bank, and neither level has had a whole sign-off
run with it; both are the next runs.
