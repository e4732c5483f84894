top-cts-1: clock tree of the top, balanced to the banks
=======================================================

The top has one tree from ``clk``. The four banks stay on the clock net, and
the tree builder balances each bank's ``clk`` pin by the latency that the
bank's timing view gives from that pin to its registers (the mean of the
shortest and longest tree path is 290.3 ps at the slow corner and 160.5 ps at
the fast corner). The four memories are taken off the net before the tree is
built and hung on the nearest ungated leaf net after it, so that they do not
get a macro branch of their own. Clock wires are estimated on M5. The
constraints are read again once the tree is built, so that the port delays
count from the mean register arrival, and setup and hold are then repaired at
both corners with a hold margin of 15 ps. The tree builder's report lines are
kept in ``tools/logs/top-runs.txt``.

Three trees were built from the placed database of top-place-9:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Clock pin latency, slow (ps)
     - Largest register slew (ps)
     - Setup WNS after repair (ps)
     - Hold WNS, fast (ps)
   * - top-cts-1
     - builder left free
     - 507 to 661, mean 583
     - 87.3
     - -32.3
     - -26.9
   * - top-cts-2
     - skew bounded to 40 ps
     - 628 to 770, mean 684
     - 123.4
     - -45.1
     - -32.8
   * - top-cts-3
     - built without timing
     - not timed (up to 861 at the tree step)
     - 113.2
     - stopped before repair
     - stopped before repair

Latencies are those of the registers' and memories' clock pins, the mean of
early and late arrival. The bound on skew made the builder hold back 88 ps for routing, which took up
the whole bound, so the tree came out deeper and slower. The tree built
without timing was deeper still. top-cts-1's settings were kept, and a second
run with them gave the same figures to the tenth of a picosecond.

The long latency follows from the balance. The banks' pins are reached at
about 260 ps at the slow corner, and the banks' own trees add 290 ps, so the
top's registers are held back to meet them. In top-cts-1 the banks' registers
come 17 to 36 ps ahead of the top's mean at the slow corner and 0 to 17 ps
ahead at the fast corner. The timing views fold that offset into the bank
pins' arcs, and every route to and from a bank keeps more than 80 ps of setup
slack.

The only endpoint that misses after repair is ``req_ready``, on the path from
``rst_n``: -32.3 ps of setup and -46.0 ps of hold at the slow corner. Both of
its port delays refer to the same register clock pin, but the router's timer
takes that pin's late arrival for one end and its early arrival for the other
(620.8 and 531.9 ps), so 89 ps of the 120 ps budget go to derates on a clock
path that both ends share. OpenROAD's timer, which the sign-off command uses,
reads the same database (written as DEF) with one arrival for both ends:

::

   rst_n -> req_ready, slow corner, OpenROAD, placement estimates
   setup   clock network delay 740.8 at launch and capture   slack  56.6
   hold    clock network delay 635.6 at launch and capture   slack  43.0

The path is three cells (port buffer, AND gate, port buffer) and needs no
change. The flow's figures still count it, so every WNS of the top from the
clock tree on includes this miss. The next worst setup endpoint in top-cts-1
is ``l2_data[245]`` at -7.2 ps, whose register in the east strip is clocked
late. That late clock led to top-cts-4.

Not checked at this stage: the clock slew at the typical corner and the skew
of the port registers, which the sign-off command measures.
