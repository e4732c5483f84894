top-signoff-17: eviction read-out mend and the ECO's word-enable path
======================================================================

Two faults were mended in one change and laid out once.

The eviction read-out of a victim in the way that every hit reads never got
the read port, because it waited for a cycle in which no update read that
way. The entry then stayed taken until the next miss, which found two entries
taken and lowered ``req_ready``. The allocating update needs no old data, so
it now reads and captures the victim's lowest written word where the victim
did not write the update's own word and no older entry waits for that row,
and an update reads the macro only to merge or to capture (commit
``45ca9ec``). ``test=isolated_miss`` was added first (``db44c68``), and failed
on the earlier RTL:

==========================================  =============  ==============
Phase of ``test=isolated_miss``, 5 ways     Earlier RTL    Mended RTL
==========================================  =============  ==============
One bank, 50 misses, stall cycles           18             0
One bank, cycles a wave                     4.02           4.00
All banks, stall cycles                     29             0
All banks, cycles a wave                    4.15           4.00
Two written words a victim, stall cycles    20             7
==========================================  =============  ==============

At 3 ways the first two phases also show no stall after the mend. A victim
with more than one written word, in a way that every update reads, still
waits for a free cycle of that way, which comes at the latest with the next
victim, because two taken entries leave one cycle in five without an update.
That costs the input about one cycle a miss (7 stall cycles over 50 misses at
5 ways, 10 at 3 ways). A counter that withheld a credit after a read-out had
waited 8 or 16 cycles was tried in bench runs of an uncommitted copy and
dropped: it bounded the wait only by costing the input more (11 stall cycles
in the third phase with 16 cycles, and 4.51 instead of 4.49 cycles a wave in
the 3-way workload with 8). Three phases added
later (``c33482b``) fail on the three eviction mutants that survived the
first version of the test.

The ECO's only new functional path, from each bank's ``evc_word_en`` through
the top's wiring to the word-enable and spill-enable registers of ``u_wbq``,
was held constant by case analysis in every ECO run. That case analysis now
sits in ``constraints/almond_sfw.frozen.sdc``, which only the frozen design
reads, and the ECO's final report drops it from the route constraints
(``291058f``).

Layout
------

The bank's synthesis grew from 22,348 to 22,477 cells. The top, synthesized
again on the new bank view, was laid out from its floorplan. The first
layout, top-route-21, missed two sign-off checks:

- slew: a 206 um wire across the south leg reached 328 ps at SS against 320,
  with the global-route repair's 15% margin;
- clocks: port register skew 174.7 ps at SS against 50. The tree hook had hung
  the L2 skid registers' clock gate one level higher, where it drove a 107 um
  wire to its only buffer at 199 ps of slew, and its registers arrived
  175 ps after the mean.

The hook now places each moved gate beside the buffer that it drives, the
sizing on the global routes also tries gates and sizes the earliest port
register's path down as well as the latest one's up, and the slew margin is
20% (``4a35d47``). Sizing the gates' feed buffers at the tree stage, a move
limit of 45 ps and no gate move at all were tried in a scratch checkout on
the same placement and left the skid registers further from the mean; none
of them was kept.

============================  ==================  ==================  ===============
Figure (router's timer)       top-route-21        top-route-22        top-route-23
============================  ==================  ==================  ===============
Gates moved, placed by buffer 29, no              29, yes             29, yes
Sizing on global routes       late side only      late side only      both sides
Port registers, SS            +153.6 ps           -52.9 ps            +47.0 ps
Port registers, FF            +68.7 ps            +34.7 ps            +33.8 ps
============================  ==================  ==================  ===============

Result
------

``make signoff SIGNOFF_FLAGS=--record`` ran in a checkout at commit
``5e3ba52``, whose build folder held the levels of an earlier call at commit
``291058f``, so make rebuilt the bank's synthesis and the top from its
floorplan. The bank's netlist and layout came out the same as at
``291058f``, and the top's DEF equal to the byte to top-route-23 of the
scratch checkout. The ECO's part of the call (``make signoff-eco``) ran in a
second checkout at the same commit, whose DEFs of both levels equal those of
the first.

======================  ====================  ==========================================
Run                     Level                 Verdict
======================  ====================  ==========================================
bank-signoff-16         ``sfw_bank``          ``SIGNOFF PASS``, 27 checks
top-signoff-17          ``almond_sfw``        ``SIGNOFF FAIL``: drc, slack, clocks;
                                              27 checks pass
own checks              both                  xcheck, scan-sim-bank, scan-sim-top,
                                              flat-timing, target-checks,
                                              equiv-routed: PASS
bank-eco-signoff-9      ``sfw_bank_eco``      ``SIGNOFF PASS``, 29 checks
top-eco-signoff-10      ``almond_sfw_eco``    ``SIGNOFF FAIL``: the same three;
                                              28 checks pass
ECO's own checks        both                  the same six, bench-eco and lint:
                                              PASS
======================  ====================  ==========================================

The top's misses::

  FAIL  slack  setup/func/SS: -0.003505 ns (at least 0), l2_ready to
        u_l2_out.skid_q[0][285]$_DFFE_PP_/D; 3 of 26085 endpoints miss
  FAIL  clocks port_skew/func/SS/clk: 0.061844 ns (at most 0.05),
        u_l2_out.skid_q[0][221]$_DFFE_PP_/CLK at 0.6247, mean 0.5629;
        45 of 899 port registers over
        port_skew/func/TT/clk: 0.050641 ns (at most 0.05); 9 of 899 over
  FAIL  drc    rule/M5.AUX.3: 38 of 'M5 may not bend' at (30.98, 217.52)
        and 35 more; stock blocks have none

The setup miss ends on a skid register whose clock arrives at 541 ps at SS,
behind ``clockgate$_599`` on ``clkbuf_9_6__f_clk``; its input path from
``l2_ready`` carries ten hold buffers. The latest skid registers arrive at
625 ps. The slew miss of top-route-21 is gone: the worst pin is at 299.3 ps.
The drc markers lie in the top's own M5 wiring in the west leg; the sampled
windows of top-signoff-16 had none.

The ECO's word-enable path was read in one OpenSTA session a corner on the
ECO's top netlist and SPEF (``build/eco/almond_sfw/final``), the ECO bank's
slow or fast view, the cells of that corner and
``constraints/almond_sfw.func.sdc`` alone, with propagated clocks and
``report_checks -through [get_pins u_bank*/evc_word_en]``. The session's
script is not kept. Its figures:

=============================  =================  ================
Path through ``evc_word_en``   SS                 FF
=============================  =================  ================
Setup, worst endpoint          +429.6 ps          +694.5 ps
Hold, worst endpoint           +145.0 ps          +46.2 ps
=============================  =================  ================

Both worst ends are registers of ``u_wbq``: ``word_enable_q[3][0]`` for
setup, from bank 3, and ``word_enable_q[2][3]`` for hold.

``make ci`` passed separately from a fresh clone at the same commit in
17 minutes 12 s. What the call did not do: the top's misses were not
worked on after it. ``make formal`` was run only for the unit jobs named in
the README, and the 5-way size of the capture-rule model was not run again.
