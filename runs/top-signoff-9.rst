bank-signoff-9 and top-signoff-9: make signoff with spare cells and bar vias
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``e6a5a1a``, with an empty build folder, on 8 threads. That flow adds the
bank's spare cells, the single bar vias onto the bank's data macros
(bank-route-6) and the removal of clock buffers left without a load at the
top. It rebuilt the bank (bank-route-7) and the top (top-route-12) to GDS.
The main checkout's build of the same commit gave both DEFs byte for byte.

Results
-------

The bank ended ``SIGNOFF PASS`` (26 checks passed; ``lock`` not applicable,
since the clone had no lock beside it). The lock passed in the main checkout
(``--only lock``) at both levels.

The top's run in that call was stopped after 1,412 s by the kernel's
out-of-memory killer (the last line before it was the gatesim pass), while
the ECO's bank sign-off and flat timing ran beside it. The own checks of the
call then ran and passed. The top's run was repeated in the same clone
(``signoff run signoff/almond_sfw.toml -j 8 --record``) and took 107
minutes. Beside it ran the own checks of that call, the ECO bank's second
run and two starts of the ECO top's run, of which the out-of-memory killer
ended the first (its processes had been made the killer's first choice) and
the second was stopped by hand once the top was to be rebuilt:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 4364 s
           fail port_skew/func/SS/clk: 0.051831 ns (at most 0.05), u_l2_out.skid_q[0][290]$_DFFE_PP_/CLK at 0.632, mean 0.5802; 15 of 899 port registers over
   FAIL  drc          3 of 4 items passed, 6410 s
           fail pending/rule/M4.W.3: nothing fails under the pending row almond_sfw:drc:rule/M4.W.3: remove the row
   SIGNOFF FAIL almond_sfw (not signed off): 27 passed; failed: drc, clocks; not applicable: lock, frozen, antenna, rebuilt, record

The bar vias cleared rule M4.W.3: no marker of it in the 340 windows drawn,
against 733 in top-signoff-8, and the DRC check failed only on the pending
row that listed it, which is now removed. Every other check passed.

Port skew
---------

Fifteen registers of the L2 skid buffer's first entry arrived 51.8 ps after
the mean at SS, against the limit of 50 ps. Their clock gate
(``clockgate$_599``) hangs on the leaf buffer ``clkbuf_leaf_140_clk``. The
tree step's hook moves a port register's gate one level up when the register
arrives more than ``TOP_PORT_SKEW_LIMIT`` after the mean, but it measures on
the placement's wire estimate, where these registers stayed under the 45 ps
set then. On the extracted wires they came out up to 7 ps later. The limit
is now 35 ps. The rebuilt top (top-route-13, main checkout) moved 19 gates
instead of 5, and the hook removed six leaf buffers that no longer drove
anything, the first time that step found one.

==================================  ==============  ==============
Figure                              top-signoff-8   top-signoff-9
==================================  ==============  ==============
Setup, func SS (ps)                 +17.0           +19.9
Hold, func FF (ps)                  +13.5           +13.7
``rst_n`` to ``req_ready``, SS/FF   +62.9, +17.9    +58.4, +20.4
Port skew, SS (ps, limit 50)        49.8            51.8
Clock latency, register skew, SS    564, 77.7 ps    580, 75.8 ps
IR drop, VDD and VSS                1.20%, 1.25%    1.20%, 1.25%
Power on the workload               240.5 mW        240.2 mW
DRC, M4.W.3 markers                 733             0
Mutants, all and control            29/30, 15/20    29/30, 15/20
==================================  ==============  ==============
