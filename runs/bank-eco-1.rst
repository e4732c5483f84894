bank-eco-1: word enables from the written bits
=============================================

The ECO of the specification (ECO) drives ``evc_word_en`` from the written
bit of the eviction output register. It was made by ``make eco`` in the main
checkout at commit ``f08d813``, on the routed bank of the frozen flow (the
flow of commit ``e6a5a1a``, whose bank the clean ``make signoff`` call signed
off as bank-signoff-9).

Change
------

``flow/scripts/bank_eco.tcl`` read the frozen bank's final database, found
the register and the spare inverter by name, and rewired them. The whole step,
with the router, took 26 s:

.. code-block:: text

   bank_eco: evc_word_en now driven by spare_invx2_0 from u_evict.evc_written_q$_DFFE_PP_/QN, sfw_bank_394 left open
   bank_eco: rerouting _01834_
   bank_eco: rerouting evc_word_en
   bank_eco: rerouting spare_tie_lo

The router counted no violation. The two markers among cells that it does
not count (the first a short on M5) are those of the frozen bank's own
detailed route (``tools/logs/bank-runs.txt``, bank-eco-1). The antenna check found none. The abstract written from the changed
bank equals the frozen one byte for byte (``make eco-views-bank`` compares
them).

Sign-off
--------

The first whole run of ``signoff/sfw_bank_eco.toml`` (bank-eco-signoff-1)
passed every check but ``record``, since ``runs/signoff.csv`` had no row for
the new configuration. The second, with ``--record`` (bank-eco-signoff-2),
ended in ``SIGNOFF PASS``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 350 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS sfw_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===================================  ===================  ===================
Figure                               bank-signoff-9       bank-eco-signoff-2
===================================  ===================  ===================
Setup, func SS (ps)                  +38.6                +38.6
Hold, func FF (ps)                   +12.1                +12.1
Output setup, ``evc_written_q`` to   +135.0               +76.5
``evc_data[36]`` (ps)
IR drop, VDD and VSS                 0.67%, 0.70%         0.67%, 0.70%
Power on the workload                48.35 mW             48.35 mW
Lines, branches covered              440, 103 (100%)     441, 103 (100%)
Mutants, all and control             28 of 30, 18 of 20   28 of 30, 18 of 20
Cells added, moved, nets rerouted    none                 0, 0, 3
===================================  ===================  ===================

The frozen check counts one cell removed. It is the tie-high cell, which
stays placed (the placement and base-layer items find no change) but has no
connected pin in the final netlist. The output path from the written-bit
register to the data outputs lost 58.5 ps, because its net now also runs
about 30 um to the spare inverter. It keeps a margin of 76.5 ps on the
partition budget.

The project's own checks on the changed databases (``make owncheck-eco``)
passed: the scan shift through both levels, the targets, the four-state check
on the patched RTL, ``make bench-eco``, and flat timing of the top with four
changed banks. Flat timing gave setup +11.8 ps (func, SS) and hold +3.0 ps
(func, FF) and +1.7 ps (shift, FF); all three worst paths lie in the top's
own logic and ports, which the ECO does not touch.
