=================
Integration notes
=================

Almond-SFW is handed over as the routed top level ``almond_sfw`` with four
copies of the hardened bank ``sfw_bank`` inside it, in two versions: the
frozen design and the ECO, in which ``evc_word_en`` and so ``l2_word_en``
follow the written bits (design specification, ECO). Both are rebuilt by
``make signoff`` from a clean checkout, which also runs the sign-off command
and the project's own checks on each.

Hand-off files
==============

make writes every view under ``build/``. The bank's views of each version sit
in one folder, so that a top can be built from either.

================================  ====================================  ==========================================
View                              Frozen design                         ECO
================================  ====================================  ==========================================
Bank GDS, DEF, netlist, SPEF      ``build/sfw_bank/final``              ``build/eco/sfw_bank/final``
Bank abstract (LEF), Liberty for  ``build/sfw_bank/views``              ``build/eco/sfw_bank/views``
SS, FF and TT, bank SDC by mode
Bank database                     ``build/sfw_bank/orfs/results/``      the same folder, ``eco`` in place of
                                  ``asap7/sfw_bank/base/6_final.odb``   ``base``
Top GDS (banks merged), DEF,      ``build/almond_sfw/final``            ``build/eco/almond_sfw/final``
netlist, SPEF
Top database                      ``build/almond_sfw/orfs/results/``    the same folder, ``eco`` in place of
                                  ``asap7/almond_sfw/base/6_final.odb`` ``base``
Constraints by mode               ``constraints/almond_sfw.func.sdc``   ``constraints/almond_sfw.func.sdc``
                                  or ``almond_sfw.shift.sdc``, then     or ``almond_sfw.shift.sdc`` alone
                                  ``almond_sfw.frozen.sdc``
================================  ====================================  ==========================================

The frozen design's bank ties ``evc_word_en`` high and has no timing arc on
that pin, so ``almond_sfw.frozen.sdc`` holds the pin constant by case
analysis. In the ECO the pin comes from the bank's eviction output register,
and the mode's constraints alone time its path to the word-enable registers
of ``u_wbq``.

Each Liberty view of the bank is written in a session that loads only its
corner, from constraints without a driving cell, so its arcs carry the bank's
own clock latency and no cell outside it. The ECO's abstract equals the
frozen one, and make stops if it does not.

Placing the bank
================

The bank is 160.92 x 81.54 um. You place it at R0 or MX, on the 0.432 um grid
that the sites and the M5 tracks share, so that its pins stay on the top's
tracks. All 239 signal pins lie on M5 along the south edge (at R0), in the
west half. Its abstract blocks M1 to M5 over the whole outline, so a top
crosses a bank on M6 and above. The bank's supply pins are its M5 straps,
0.216 um wide every 5.4 um (29 for VDD, 30 for VSS). You join them from above
with stacked vias, and you keep each bank's horizontal centre line within
0.6 um of a strap of each net of your own grid, because the bank draws its
current along that line (design specification, Power). The bank's own static
IR drop is 0.70% of the supply, within its 1% share.

Timing at the bank's pins
=========================

Both sides register at every bank pin. The bank's inputs must arrive by 50%
of the period and its outputs are valid by 50%, each counted from the mean
clock arrival at the registers on the far side. The bank's mean
pin-to-register clock latency is 289.2 ps at SS (bank-signoff-9), and the top
balances its own tree to that figure. The same rule holds in the shift mode
against its 10 ns period. The budgets stand in ``signoff/sfw_bank.toml`` as
the bank's port budgets.

Flat timing of the top with its four banks on their own parasitics met every
mode and corner for both versions. Hold inside the flat design is a few
picoseconds worse than the bank's own run shows, so a new top should keep
that margin.

Clock, reset and scan
=====================

There is one clock. Reset is synchronous and active low. The top registers
``rst_n`` once and drives each bank's ``rst_n`` pin from that register, and
each level registers it once more, so both levels leave reset on the same
edge. A bank placed in another top needs its ``rst_n`` from a register on the
same clock. ``req_ready`` is low in every cycle in which the logic behind it
is in reset, and until every bank reports ``ctl_ready`` (interface
specification, Reset). At power-up, L2 must hold ``l2_ready`` low until cycle
``c+3`` of the first reset, because until then ``l2_*`` carry the registers'
random state.

The top has 80 scan chains of at most 537 flops, on ``scan_in[79:0]`` and
``scan_out[79:0]`` with ``scan_en``. Chains 0 to 23 are the top's own, and
each bank ``b`` carries chains ``24 + 14 * b`` to ``24 + 14 * b + 13``. The
shift mode runs at 10 ns with ``scan_en`` high and ``rst_n`` held high. Scan
chains invert where the chain table says so, because the kit's scan flop has
only an inverted output; the tables are written by the flow next to each
level's database (``scan_chains.txt``).
