top-signoff-16: make signoff after the flow scripts were shared
================================================================

Four commits after the release call took repeated code out of the flow. The
stage reports of both levels source one file of checks (constraints,
macros, supply pins and grid, placement, overflow, router markers and wire
length), the bank and the top stitch their scan chains with one procedure
that takes the chain count and the strip axis, and the bank outline, the top
floorplan and both floorplan checks read LEF sizes and netlist cells through
one module. The scan procedure and the reader module are inputs of the
placement and floorplan stages, so make redoes both levels from there.

Before the full call, each change was compared with the scripts of commit
``edca6cc`` on the databases of the release call:

=========================================  =================================================
Comparison                                 Result
=========================================  =================================================
Bank stage reports, place to route,        Every ``.checks`` file equal, except two added
both modes                                 lines that report each supply net reaching the
                                           grid, as the top's report always did
Top route reports, both modes              ``.checks`` files equal
Chain stitching (placement step 3_1),      Databases equal to the byte (sha1 ``ebe37ab6``
bank                                       and ``3a9e6e5b``), chain tables equal
and top
Bank outline, top floorplan script         Output files equal
=========================================  =================================================

Then the clean checkout was brought to commit ``62f94f2``, its build folder
was emptied, and ``make signoff`` rebuilt every level to GDS and signed it
off. The call ended with status 0 after 8,242 s. The formal jobs of
``make formal`` ran beside it on one to three threads, so the time is not
that of a machine left alone.

======================  ====================  ======================================
Run                     Level                 Verdict
======================  ====================  ======================================
bank-signoff-15         ``sfw_bank``          ``SIGNOFF PASS``, 28 checks
top-signoff-16          ``almond_sfw``        ``SIGNOFF PASS``, 31 checks
own checks              both                  xcheck, scan-sim-bank, scan-sim-top,
                                              flat-timing, target-checks,
                                              equiv-routed: PASS
bank-eco-signoff-8      ``sfw_bank_eco``      ``SIGNOFF PASS``, 30 checks
top-eco-signoff-9       ``almond_sfw_eco``    ``SIGNOFF PASS``, 32 checks
ECO's own checks        both                  the same six, bench-eco and lint:
                                              PASS
======================  ====================  ======================================

One check more passes at each level than in top-signoff-15. It is the
``record`` check, which compares the figures with ``runs/signoff.csv`` and
had nothing to compare in a call that wrote them itself.

The final DEF, netlist and SPEF of the bank and the top, and the DEFs of
both ECO levels, are equal to the byte to those of the release call's
build. The GDS files differ, because each carries the date it was written.
Every figure in the four reports equals the one before, apart from the
RTL simulation time: bank setup +38.6 ps and hold +12.1 ps, top setup
+39.7 ps and hold +11.2 ps, bank power 48.4 mW and top power 239.7 mW.

What the call did not do: it ran no CI steps, wrote no figures to
``runs/signoff.csv`` (no ``--record``), and left out the protocol models,
``make bench-ways`` and ``make formal``.
