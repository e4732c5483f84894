top-signoff-14: make signoff from a clean checkout
==================================================

The whole design was signed off by one call of ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone, beside which the locked limits
stood, so the command's ``lock`` check compared them at every level.

The clone was made at commit ``6f7d67c``, and ``make gds-bank views-bank
gds-top`` built its levels there. It was brought to ``040908e``, which
changes only the ECO top's sign-off configuration, and ``make signoff`` then
found the levels up to date, by their inputs' content, and started the
sign-off runs. A minute in, during the bank's run, the clone was brought to
``6f17abf``, which changes only run records and empties the pending list.
The call ended with status 0 after 7,466 s on the 15-core machine, alone on
it.

======================  ====================  ======================================
Run                     Level                 Verdict
======================  ====================  ======================================
bank-signoff-13         ``sfw_bank``          ``SIGNOFF PASS``, 27 checks
top-signoff-14          ``almond_sfw``        ``SIGNOFF PASS``, 30 checks
own checks              both                  xcheck, scan-sim-bank, scan-sim-top,
                                              flat-timing, target-checks: PASS
bank-eco-signoff-6      ``sfw_bank_eco``      ``SIGNOFF PASS``, 29 checks
top-eco-signoff-7       ``almond_sfw_eco``    ``SIGNOFF PASS``, 31 checks
ECO's own checks        both                  the same five, bench-eco and lint:
                                              PASS
======================  ====================  ======================================

The bank's and the top's DEFs equal those of the main checkout byte for
byte, and the sign-off figures equal those of bank-signoff-12 and
top-signoff-13. The ECO's top gives the frozen top's slacks, port register
skew (25.0 ps at SS) and IR drop, its worst slew at SS is 0.2654 ns on the
word-enable net that top-eco-signoff-5 found at 0.3778 ns, and its levels
check read the ECO bank's passing run of the same call.

The ECO's flat timing differs from the frozen design's only at func FF,
where hold is +9.2 ps instead of +8.3 ps; its worst bank crossing holds
+23.2 ps. The ECO's scan shift, targets and four-state check gave the
frozen design's figures, and ``bench-eco`` passed, with the changed
testbench failing on the frozen RTL as intended.

What the call did not do: it ran no CI steps, and the protocol models
(``make model``) are outside it.
