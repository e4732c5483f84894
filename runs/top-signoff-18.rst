top-signoff-18: line capture, ungated L2 registers and centred supply vias
===========================================================================

One RTL change and two layout changes were made together and laid out once.

The eviction read-out of a victim with two or more written words still held
the input back. The allocating update captured the victim's lowest written
word, and the rest waited for a cycle in which no update read the victim's
way. While every hit read that way, no such cycle came, the entry stayed
taken until the bank's next miss, and the credits were withheld. An update of
the line that replaced a victim sits in the victim's set and way, so an update
that writes an unwritten word and overwrites nothing that waits now reads and
captures the entry's lowest word that is neither read nor being captured, and
every marked capture clears the word's unread bit (commit ``19b80b9``).
``test=isolated_miss`` was extended first (``3317fc4``): the two-word phase
allows no stall, and two phases send the hits of each bank to the way of its
last victim, in one bank once in 16 waves and in each bank once in 16 cycles.

=================================================  ============  ===========
Phase of ``test=isolated_miss``, 5 ways            Earlier RTL   Mended RTL
=================================================  ============  ===========
Two written words, hits on way 0, stall cycles     7             0
Two written words, hits on way 0, cycles a wave    4.01          4.00
Victim's way, one bank, stall cycles               23            0
Victim's way, one bank, cycles a wave              4.03          4.00
Victim's way, all banks, stall cycles              88            0
Victim's way, all banks, cycles a wave             4.22          4.00
=================================================  ============  ===========

``make bench-ways`` gives the same zeros at 3, 4 and 6 ways. Its 3-way
workload still misses (4.47 cycles a wave).

The top's three misses of top-signoff-17 had two causes.

- The L2 skid registers sat behind clock gates on subtrees that the tree
  builder does not balance against the register tree, and their clock
  arrivals spanned 83 ps at SS. The early ones missed setup from
  ``l2_ready`` and the late ones the port register skew. Synthesis now leaves
  the 870 registers of the east strip's output register and skid buffer
  ungated (``eed5d50``), so they hang on leaves of the balanced tree. The
  top grows from 58,598 to 59,215 cells, and 561 gates remain of 618. With the
  request port's registers ungated too, a trial synthesis gave 60,172 cells,
  past the size check, so they keep their gates. The tree hook moved no gate
  on this layout.
- The 38 ``M5.AUX.3`` markers were 3 nm notches on the bank's M5 supply
  straps at (30.98, 217.52) and (368.16, 20.33) um. The bar vias onto the
  data macros' supply pins are placed at the kit's vias, and where such a via
  ends a pin it is cut back to the pin, so 44 of the 704 bars sat 3 nm off
  their strap's centre line. Each bar is now placed on its strap's centre line
  (``63bfd2a``). A session on the routed bank found 0 of 704 bars off centre,
  and the top's M5 at both sites is a plain rectangle in the new GDS. The
  sign-off samples windows, so its 0 markers alone do not show this.

Layout
------

The bank and the top were laid out again from synthesis. On the router's
timer the routed top gives the ``rst_n`` to ``req_ready`` feed-through
-24.5 ps of setup and -46.7 ps of hold, as every routed top row does (see the
runs' README), and the port registers lie within 37.2 ps of the mean at SS.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` ran at commit ``ab1eea5`` on the
databases that it found built from the same files, the ECO's part included.
The ECO again adds or moves no cell and routes four nets of the bank again,
and its sign-off times the word-enable path with every other path.

======================  ====================  ==========================================
Run                     Level                 Verdict
======================  ====================  ==========================================
bank-signoff-17         ``sfw_bank``          ``SIGNOFF PASS``, 27 checks
top-signoff-18          ``almond_sfw``        ``SIGNOFF PASS``, 30 checks
own checks              both                  xcheck, scan-sim-bank, scan-sim-top,
                                              flat-timing, target-checks,
                                              equiv-routed: PASS
bank-eco-signoff-10     ``sfw_bank_eco``      ``SIGNOFF PASS``, 29 checks
top-eco-signoff-11      ``almond_sfw_eco``    ``SIGNOFF PASS``, 31 checks
ECO's own checks        both                  the same six, bench-eco and lint:
                                              PASS
======================  ====================  ==========================================

=====================================  ===================  ===================
Figure, top                            top-signoff-17       top-signoff-18
=====================================  ===================  ===================
Setup WNS, func SS                     -3.5 ps              +10.9 ps
Hold WNS, func FF                      +12.0 ps             +12.1 ps
Port register skew, SS / TT            61.8 ps / 50.6 ps    33.4 ps / 20.4 ps
Worst slew, SS                         299.3 ps             255.9 ps
DRC markers (346 of 1,728 windows)     38                   0
Cells, synthesis                       58,598               59,215
Power on the workload, TT              239.9 mW             242.2 mW
=====================================  ===================  ===================

The bank gives +35.0 ps of setup at SS (was +46.1) and +10.7 ps of hold at
FF (was +12.2), on a scan shift from ``scan_in[12]``. The mutant survivors
are those of top-signoff-17 at both levels. The command's check of the top
against its RTL again rests 222 compare points of the decode multiply on
random cycles.

What was not run: the 5-way sizes of the capture-rule model, and the
bounded capture job, which ran out of time at 31 steps (Protocol model check,
The RTL's capture rule; ``formal/units``). A victim that wrote more words than
its new line's updates take, beside hits on its way, is not in the test.
