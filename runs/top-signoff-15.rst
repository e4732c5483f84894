top-signoff-15: make signoff again, with the equivalence proof
==============================================================

``make signoff`` gained ``equiv-routed`` among its own checks after
top-signoff-14. To show that the whole call still passes from committed
files, the clean checkout of top-signoff-14 was brought to commit
``a27dfa0``, its build folder was emptied, and ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt every level to GDS and signed it off. The
locked limits stood beside the checkout, so the ``lock`` check compared them.
The call ended with status 0 after 7,724 s on the 15-core machine, alone on
it.

======================  ====================  ======================================
Run                     Level                 Verdict
======================  ====================  ======================================
bank-signoff-14         ``sfw_bank``          ``SIGNOFF PASS``, 27 checks
top-signoff-15          ``almond_sfw``        ``SIGNOFF PASS``, 30 checks
own checks              both                  xcheck, scan-sim-bank, scan-sim-top,
                                              flat-timing, target-checks,
                                              equiv-routed: PASS
bank-eco-signoff-7      ``sfw_bank_eco``      ``SIGNOFF PASS``, 29 checks
top-eco-signoff-8       ``almond_sfw_eco``    ``SIGNOFF PASS``, 31 checks
ECO's own checks        both                  the same six, bench-eco and lint:
                                              PASS
======================  ====================  ======================================

The recorded figures (``runs/signoff.csv``) came out unchanged from
top-signoff-14: bank setup +38.6 ps and hold +12.1 ps, top setup +39.7 ps
and hold +11.2 ps, bank power 48.4 mW and top power 239.7 mW. The design's
files had not changed since that call, so nothing else was expected.

What the call did not do: it ran no CI steps, and the protocol models
(``make model``, ``make model-rtl-rule``) and ``make bench-ways`` are outside
it.
