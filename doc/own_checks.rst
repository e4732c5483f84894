======================
Project's own checks
======================

The sign-off command judges each level on its own. Four make targets of
``scripts/signoff.mk`` cover what it does not: the scan chains of the routed
netlists, timing across both levels, and the targets of the specification that
it does not measure. Each target prints its progress, ends with a ``PASS`` or
``FAIL`` line and exits nonzero on a failure. A missing input is a failure.

Each target reads the final databases of both levels (``build/sfw_bank/final``
and ``build/almond_sfw/final``). None of them is a make prerequisite, so the
targets never start a stage of either flow. Until the top is routed, you run
them on the placed top with ``SIGNOFF_TOP_STAGE=placed``. The netlist and the
wires estimated from the placement are then written first from the top's
placed database (``make estimate-top``), and the clocks stay ideal because the
top has no tree yet. ``SIGNOFF_TOP_ODB`` selects another database, such as the
one after the clock tree, and ``SIGNOFF_CLOCKS=propagated`` times its tree.

=================  ================================================  ====================================
Target             Checks                                            Bad input that must fail
=================  ================================================  ====================================
``scan-sim-bank``  With ``scan_en`` high, a random pattern of 1,400  ``tests/cases/sfw_bank_scan_chains_bad.txt``
                   cycles is shifted into every chain of the routed  (chain 5 one flop longer, chain 13
                   bank netlist. Each chain's delay and polarity     with an output inverter)
                   must equal the chain table of the stitching.
``scan-sim-top``   The same for the 80 scan ports of the top, run    the same table, through the four
                   flat with the bank's routed netlist in all four   banks
                   places.
``flat-timing``    The top linked with the bank netlist, the top's   ``tests/cases/flat_timing_tight_clock.sdc``
                   SPEF and the bank's SPEF on each of ``u_bank0``   (800 ps more setup uncertainty)
                   to ``u_bank3``. Setup and hold, worst and total,
                   in both modes at the slow and fast corners, and
                   the worst paths into and out of each bank. It
                   fails on negative slack and on a loaded driver
                   without wires.
``target-checks``  SLVT share of each level's final netlist (at      ``tests/cases/slvt_over_limit.v``,
                   most 28%). Bank utilization, 2:1 core, die as     ``tests/cases/sfw_bank_routed_bad.def``,
                   planned, pins, macros and layers M1 to M5 on the  ``tests/cases/top_floorplan_bad.def``
                   final DEF. Top outline, channels of at most
                   12 um, no pin facing the notch, L2 pins at the
                   east end of the south edge, signals up to M7 and
                   only power on M8 and M9.
=================  ================================================  ====================================

The simulation uses the kit's cell models with timing off. The kit models only
the regular threshold cells, so the low and super-low threshold models are
the same files under the other names, written to ``build/owncheck/cells`` at
run time. The floorplan check's own scan walk is not run on the final bank,
because hold repair put longer strings of buffers into the chains than it
follows. The simulation measures every chain instead.

Results
=======

The bank was run on its routed database. The top was run on its placed
database (``3_6_place_repair_timing.odb``) with estimated wires and ideal
clocks. ``scan-sim-top`` and ``flat-timing`` were also run on the top after its
clock tree (``4_cts.odb``) with propagated clocks. The routed top was not
available, so no figure below is a sign-off figure of the top.

=====================================  =================================================  ======
Run                                    Figures                                            Result
=====================================  =================================================  ======
``scan-sim-bank``                      14 chains: 13 of 537 flops, one of 524, none       PASS
                                       inverting
``scan-sim-top``, placed and tree      80 chains: 23 of 509, one of 497, and the bank's   PASS
                                       14 in each bank
``flat-timing``, placed, ideal clocks  func slow: setup 25.4 ps, hold 17.8 ps.            PASS
                                       func fast: 69.4 ps, 3.1 ps. shift slow:
                                       3,611.5 ps, 17.8 ps. shift fast: 4,304.2 ps,
                                       3.1 ps. TNS 0. Worst bank crossing: setup
                                       112.1 ps (outputs of ``u_bank1``), hold 65.2 ps
                                       (inputs of ``u_bank0``)
``flat-timing``, tree, propagated      func slow: setup -26.6 ps (TNS -195.7 ps), hold    FAIL
                                       -40.2 ps. func fast: hold -27.0 ps. Shift passes.
                                       Bank crossings pass (setup 90.4 ps, hold 26.3 ps)
``target-checks``                      Bank utilization 58.5% (54% +- 2 asked). SLVT      FAIL
                                       0.9% bank, 6.8% placed top. Every other target
                                       passes
=====================================  =================================================  ======

The failing paths after the clock tree are the ``rst_n`` to ``req_ready``
feed-through and four ``l2_data`` outputs at the slow corner. Both ends of the
feed-through are timed from the same register clock pin, at its late latency
on one side and its early latency on the other. The routed bank is at 58.5%
because the clock tree and hold repair added cells after placement, which was
at 54.1%.

Every bad input above failed as intended. A copy of the routed bank netlist
with one flop bypassed (``b0_data_q[0]``) also made ``scan-sim-bank`` fail, at
536 flops and inverting on chain 0. That copy is not kept, because it is made
from a build product.

On the routed top (top-route-3), run after the table above:

=====================================  =================================================  ======
Run                                    Figures                                            Result
=====================================  =================================================  ======
``scan-sim-top``, routed               80 chains shift, 0 faults                          PASS
``flat-timing``, routed, propagated    func slow: setup -23.0 ps, hold -39.2 ps. func     FAIL
                                       fast: setup 38.8 ps, hold -24.7 ps. shift slow:
                                       hold 4.7 ps. shift fast: hold -0.9 ps
``target-checks``, routed              bank utilization 58.5%, top logic region 95.3%     FAIL
                                       full (65% asked)
=====================================  =================================================  ======

