top-eco-signoff-5: slew on the ECO's word-enable net
=====================================================

The first sign-off run of the ECO's top on top-route-20 (``signoff run
signoff/almond_sfw_eco.toml``, commit ``e772a75``) passed every check up to
the electrical one, which failed at SS in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 600 s
           fail slew/func/SS: 6 pins over; worst _089519_/A2 0.3778 ns (at most 0.32), _089519_/A3 0.3778 ns (at most 0.32)

All six pins are loads of one net, ``_012209_``, which carries one bank's
``evc_word_en`` into the top's assembly logic. The frozen top was built
with that pin constant, since the frozen bank ties it high, so the flow
neither buffered nor sized the net. The ECO drove the port from the spare
INVx2 that inverts the written bit, and the bank's timing view gave that
inverter's output transition into the whole top net. The run was stopped
after this check, to rebuild the ECO.

Fix
---

The top's layout must not change in the ECO, so the drive was raised inside
the bank: the spare inverter now feeds the spare BUFx4 beside it, which
drives the port (``flow/scripts/bank_eco.tcl``, commit ``38c8f7c``). Both
spares were placed with the frozen bank, so no cell is added or moved. The
net between them is a fourth rerouted net, and the ECO's goal on rerouted
nets was raised from three to four with that reason (commit ``6f7d67c``).

=============================  ==================  ==================
Figure                         top-eco-signoff-5   top-eco-signoff-6
=============================  ==================  ==================
Worst slew at SS, ECO's top    0.3778 ns (6 over)  0.2654 ns (0 over)
Bank's nets routed again       3                   4
=============================  ==================  ==================

The ECO's bank signed off again with the buffer (bank-eco-signoff-5), with
the same slacks. The ECO's top then passed every check that it could run
(top-eco-signoff-6), electrical included, but ended in errors on four. Its
power, IR drop and levels checks read the bank's ECO run at a moment when
that run had been started again in the same folder, and found no report.
Its goal on rerouted nets could not be measured, because the figure needs a
start layout and the ECO top's frozen start is the frozen netlist; that goal
was dropped (commit ``040908e``), and ``make eco-top`` still fails unless the
top's DEF equals the frozen one byte for byte. That comparison failed as
intended on a copy of the DEF with one placement status changed. The next
whole run of the ECO's top, top-eco-signoff-7 in the clean ``make signoff``
call, ended in ``SIGNOFF PASS`` (``runs/top-signoff-14.rst``).
