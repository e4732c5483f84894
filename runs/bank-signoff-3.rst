bank-signoff-3: the bank signs off
==================================

bank-signoff-2 ended OPEN on gatesim alone. Every gate-level run of the
bench failed on its first edge, from each random start and from all ones:

::

   fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error: sfw_wbq.sv:371:
     Assertion failed in almond_sfw_tb.dut.u_wbq.unnamedblk17: wbq: bank 0 sent word 3, expected 0

The write-back queue is RTL in the bank's gate-level runs, and its
assertions were armed by ``reset_n``, a flop that a random start may set
before reset reaches it. Each assertion block of the RTL now waits for a flag
that the first reset sets. Synthesis drops the flag, and the bank and top
netlists were compared byte for byte with those before the change and found
equal, so the layout was not rebuilt.

The whole run on the unchanged layout then passed every check:

::

   PASS  gatesim      22 of 22 items passed, 1401 s
   PASS  slack        36 of 36 items passed, 962 s
   SIGNOFF PASS sfw_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=================  ================  ================
Figure             bank-signoff-2    bank-signoff-3
=================  ================  ================
Verdict            OPEN (gatesim)    PASS
gatesim runs       0 of 22           22 of 22
Setup, SS          +32.5 ps          +32.5 ps
Hold, FF           +13.1 ps          +13.1 ps
IR drop, VDD       0.67%             0.67%
=================  ================  ================

The project's own target check still fails on the bank's routed utilization
(58.5% against 54%), which the sign-off command does not judge.
