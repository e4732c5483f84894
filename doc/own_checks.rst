======================
Project's own checks
======================

The sign-off command judges each level on its own. Five make targets of
``scripts/signoff.mk`` cover what it does not: the scan chains of the routed
netlists, timing across both levels, the targets of the specification that
it does not measure, and a proof that each routed netlist equals its RTL. Each target prints its progress, ends with a ``PASS`` or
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
                   in both modes at the slow and fast corners
                   (OpenSTA), and the worst paths into and out of
                   each bank (the router's timer). It fails on
                   negative slack, on a loaded driver without
                   wires and on a driver name it cannot find.
``target-checks``  SLVT share of each level's final netlist (at      ``tests/cases/slvt_over_limit.v``,
                   most 28%). Bank utilization, 2:1 core, die as     ``tests/cases/sfw_bank_routed_bad.def``,
                   planned, pins, macros and layers M1 to M5 on the  ``tests/cases/top_floorplan_bad.def``
                   final DEF. Top outline, channels of at most
                   12 um, no pin facing the notch, L2 pins at the
                   east end of the south edge, signals up to M7 and
                   only power on M8 and M9.
``equiv-routed``   The routed bank netlist equals the bank's RTL,    the ECO's routed bank against the
                   and the routed top netlist the top's RTL, with    frozen RTL, and a copy of the routed
                   ``scan_en`` held low and the scan outputs left    top with one AND gate of the decode
                   out. In the top the banks and memories are        made an OR gate
                   boxes, compared at their pins. The equivalence
                   checker must prove it, so an undecided result
                   or a time-out (30 min) fails.
=================  ================================================  ====================================

The simulation uses the kit's cell models with timing off. The kit models only
the regular threshold cells, so the low and super-low threshold models are
the same files under the other names, written to ``build/owncheck/cells`` at
run time. The floorplan check's own scan walk is not run on the final bank,
because hold repair put longer strings of buffers into the chains than it
follows. The simulation measures every chain instead.

The ECO
=======

``make owncheck-eco`` runs the same six targets on the ECO's databases
(``build/eco/sfw_bank/final`` and ``build/eco/almond_sfw/final``), with the
four-state check, the lint and the bank's equivalence on the patched RTL, and
adds ``make bench-eco``. That target
runs the twelve testbench runs on the patched RTL and testbench, then the
patched testbench on the frozen RTL, which must fail on a word enable that is
high for an identity word. The chain tables are the frozen ones, because the
ECO does not touch the chains. ``make signoff-eco`` runs these checks after
the sign-off command on both levels of the ECO.

Results
=======

The six targets ran at the end of one call of ``make signoff`` at commit
``ab1eea5`` (``runs/top-signoff-18.rst``), on the databases that it built:
the bank of bank-signoff-17 and the top of top-route-24, each with
propagated clocks. The ECO's part of the same call ran them on the ECO's
databases, with ``bench-eco``, and every one passed there too. The figures
below are the frozen design's, and the ECO's are the same.

=====================================  =================================================  ======
Run                                    Figures                                            Result
=====================================  =================================================  ======
``scan-sim-bank``                      14 chains: 13 of 537 flops, one of 533, none       PASS
                                       inverting
``scan-sim-top``                       80 chains: the top's 24 and the bank's 14 in       PASS
                                       each bank, 0 faults
``flat-timing``                        func slow: setup 22.4 ps, hold 33.7 ps. func       PASS
                                       fast: 86.0 ps, 10.9 ps. shift slow: 3,969.4 ps,
                                       42.2 ps. shift fast: 4,482.5 ps, 14.1 ps. TNS 0.
                                       The paths across the bank pins pass in each
                                       mode and corner
``target-checks``                      SLVT 3.5% bank, 10.5% top. Top logic region        PASS
                                       60.7% (65% at most). Channels 10.26 to 11.66 um.
                                       Every other target passes
``xcheck``                             222 cycles, no control output unknown after        PASS
                                       reset
``equiv-routed``                       both levels proved equal to their RTL              PASS
=====================================  =================================================  ======

Each target's planted fault failed in the same call as intended: the scan
tables with a wrong chain, the tight-clock constraints of the flat timing,
and the bad outlines and SLVT netlist of the target checks. The equivalence
proof was seen to fail on its bad inputs in an earlier run, on the layout
before the mend (``runs/equiv-routed-1.rst``):

=====================================  =================================================  ======
Run                                    Figures                                            Result
=====================================  =================================================  ======
``equiv-routed``, frozen design        bank: 5 boxes, 835 compare points. Top: 8 boxes,   PASS
                                       1,457 compare points. Both proved equal
``equiv-routed``, ECO                  both levels proved equal to the patched RTL        PASS
ECO bank against the frozen RTL        one difference, at ``evc_word_en``                 FAIL, as
                                                                                          intended
Top with one decode gate changed       not equivalent                                     FAIL, as
                                                                                          intended
=====================================  =================================================  ======

On top-route-17, before the layout's hold margin on the inputs,
``flat-timing`` failed at func slow with a hold slack of -2.8 ps, from
``l2_ready`` to ``u_l2_out.skid_q[0][209]``, where sign-off gave that path
+0.4 ps: the flat session's mean clock arrival, which counts the banks'
registers too, lay 28 ps before the top's own (``runs/top-route-20.rst``).

The worst hold paths of the flat timing run inside the top's own logic (at
SS, ``u_coalesce.t5_rank_q[6]`` to ``u_coalesce.fill_word_q[336]``) and from
a scan port into the top's registers (at FF, ``scan_in[18]`` to
``u_ingress.port_data_q[199]``); the banks do not touch them.

On the same databases, before commit ``5a8095c``, ``flat-timing`` failed
although every session met timing: four unloaded outputs of this top have
no net, and looking up the pins of the net that the timer names ``NULL``
logged warnings that the check counts as constraints that match nothing.
The check now passes over an output without a net.

The whole design's timing comes from OpenSTA, which gives the ``rst_n`` to
``req_ready`` feed-through one clock arrival at both port delays, as the
sign-off command does. The router's timer, which times the crossings, gave
that path -23.0 ps of setup and -39.2 ps of hold on top-route-3, because it
takes the late arrival of the one reference clock pin at one end and the
early arrival at the other. One session of OpenSTA took 16 minutes, most of
it in the mean clock arrival of the constraints; the four crossing sessions
took 20 s each. The bad constraints failed as intended.

Every bad input of the table at the top failed as intended. A copy of the
routed bank netlist with one flop bypassed (``b0_data_q[0]``) also made
``scan-sim-bank`` fail, at 536 flops and inverting on chain 0. That copy is
not kept, because it is made from a build product. The check of the supply
pairs over the banks' centre lines (``flow/scripts/top_pdn_check.tcl``,
after the top's grid) stopped two trial grids whose straps lay 0.540 and
0.812 um from a centre line, against a limit of 0.5 um then (top-route-5);
the limit is now 0.6 um, which the second still breaks.
