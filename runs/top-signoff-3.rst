top-signoff-3: sign-off of top-route-5, stopped in the DRC deck
===============================================================

The sign-off command ran on the GDS of top-route-5 (``signoff run
signoff/almond_sfw.toml -j 8 --record``). Other runs shared the machine: the
grid trials of top-route-6 and top-route-7 and a flat timing session. The
run was stopped after 4,950 s, in the DRC deck at window 146 of 333, once its
IR result had called for another grid. It gave no verdict, and ``--record``
wrote nothing.

======================  ==============================================================
Check                   Result
======================  ==============================================================
lock to mutants         PASS: design, bench, coverage, size, structure, placement,
                        crossings, equiv, grid, gatesim, macros, electrical,
                        parasitics, slack, corners, power, routing, rtl, lvs, mutants
ir                      OPEN: VDD 2.06% (14.4 mV at ``u_bank0``), VSS 2.30% (16.1 mV
                        at ``u_desc_table.u_desc_low.u_macro``), against 2%
sdc, exceptions,        ERROR: the constraint audit (OpenROAD on one thread) had not
clocks, constrained     finished after the standard 60 minutes
drc                     not finished
======================  ==============================================================

IR drop fell from 4.70% and 4.82% (top-signoff-1) with the supply pairs, but
not under 2%. The segment currents of the command's analysis
(``ir/VDD.current.csv``) put 2.7 mA through the stack of vias from the M8
strap down to the bank's M5 pin strap at the worst point, directly under an
M9 strap: the single column of cuts in each 0.12 um bank strap under a
0.544 um M8 strap. The VSS worst point lay at the centre of a descriptor
memory, whose M4 supply pins met one or two core M5 straps of each net
(10.8 um apart) across its 16.7 um. Wider M8 straps (0.672 um, the widest
whose M6 landings stay under 0.64 um) and M5 straps every 5.4 um answer
both; top-route-7 tried them.

In top-signoff-1 the same audit ended within the hour on a machine without
other runs. The configuration now sets ``patience = 3``, which triples the
command's time-outs.

The DRC windows that had finished held no marker of ``M6.W.2``. Their
``M8.S.8`` markers (1 um between M8 edges longer than 1 um) lie in a rule
that stock blocks also break, which the command does not judge.
