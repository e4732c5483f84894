bank-signoff-1: sign-off of the routed bank
============================================

The routed bank of bank-route-3 was finished (``make gds-bank``), its
hand-off views were written (``make views-bank``), and the sign-off command
ran whole on it twice, with 8 cores. The lines quoted here are kept in
``runs/excerpts/sfw_bank-signoff.txt``.

The first run failed three checks. ``structure`` found ``evc_word_en``
constant. The frozen design ties that output high (Almond-SFW interface
specification, Bank ports), so the bank's sign-off configuration now lists it
under ``[[allow]]`` with that reason, and ``--only structure`` then passed.
``record`` had no row yet, and the second run wrote ``runs/signoff.csv`` with
``--record``. ``gatesim`` failed every run on both netlists from every start:

::

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: sfw_wbq.sv:371:
     Assertion failed in almond_sfw_tb.dut.u_wbq.unnamedblk17: wbq: bank 1 sent word 7, expected 0

The failure is in the RTL, not in the layout. The assertions of ``sfw_wbq``
at lines 371 and 378 are checked whenever its ``reset_n`` reads high, and
``reset_n`` is the top's second reset flop, which starts random. At the first
edge the flop and the bank's eviction outputs both hold their power-up values,
so the assertion fires before any reset has reached them. The RTL bench,
built with a random start state and no netlist at all, fails on the same two
assertions at 1 ns (seed 1 at line 371, seed 2 at line 378), and passes from
the zero state. The equivalence and RTL
checks pass on the final netlist. The RTL is frozen for the layout, so the
miss stands in ``signoff/pending`` until the assertions are held off until
reset has been seen. The second run ended ``SIGNOFF OPEN`` with ``gatesim``
its only open check.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS (flow's route report)
     - +25.6
     - +36.6
   * - SS
     - +32.5
     - +36.7
   * - TT
     - +165.6
     - +23.9
   * - FF (flow's route report)
     - +229.9
     - +13.3
   * - FF
     - +235.5
     - +13.1

The worst setup path runs from the input ``evc_ready`` to the eviction word
counter ``u_evict.count_q[2]``, and the worst hold paths are scan shifts
between eviction data registers. The other figures of the second run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core (um)
     - 154.44 x 78.30, 152.28 x 76.14
   * - Placed cells, cell area
     - 30,110, 5,328 um2 (macros 1,404 um2)
   * - Utilization
     - 58.5%
   * - Wire length, vias
     - 334,077 um, 424,635
   * - Router markers, DRC markers beyond stock blocks
     - 0, 0
   * - Clock latency, skew, port skew (SS)
     - 289 ps, 47.7 ps, 22.2 ps
   * - Power on the workload (TT), of which macros
     - 48.4 mW, 42.6 mW
   * - Static IR drop, VDD and VSS
     - 0.67%, 0.82% (limit 1%)

The views were written one corner a session from the flow's constraints
without ``set_driving_cell``. Their clock-to-output arcs differ by corner as
they should: ``evc_valid`` at the smallest load takes 470 ps slow, 326 ps
typical and 243 ps fast. The layout picture ``doc/images/sfw_bank.png`` is
made by ``make picture-bank`` from the final DEF.

Paths through the data macros, their power and therefore the IR drop are
estimates, because the macros have a typical view only. The DRC deck ran on
36 of the die's 128 windows. Not run here: flat timing with the top, the
scan shift simulation, the four-state check after reset, and any comparison
of the Liberty views with the layout, which the sign-off command does not
judge.
