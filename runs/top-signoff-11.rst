top-signoff-11 and top-eco-signoff-3: the top of top-route-14
============================================================

top-route-14 is the top of the flow of commit ``c37e8ab``, built in the main
checkout from the committed files: the tree hook moves every port gate of a
leaf from which it moves one (``runs/top-signoff-10.rst``). Its whole
sign-off run (top-signoff-11, ``-j 8 --record``) and that of the ECO's top
on the same layout (top-eco-signoff-3, ``-j 6 --record``) were started side
by side. The ECO's run, whose processes were made the out-of-memory killer's
first choice, was killed after its frozen check had passed (4 of 4 items,
with the frozen top's netlist as the start), and a fourth run of it
(top-eco-signoff-4), started once the frozen top's run had reached its DRC
windows, was stopped unfinished for lack of time, so the ECO's top has no
whole run on this layout.

Results
-------

The hold miss of top-signoff-10 is gone (hold +1.8 ps at FF, setup
+13.2 ps at SS), and IR drop, LVS, power and the rest passed, but for two
items:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1286 s
   FAIL  electrical   11 of 13 items passed, 1273 s
           fail slew/func/SS: 1 pins over; worst load_slew17233/A 0.3206 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew17233/A 0.3206 ns (at most 0.32)
   FAIL  clocks       9 of 10 items passed, 4339 s
           fail port_skew/func/SS/clk: 0.052794 ns (at most 0.05), u_l2_out.out_q[95]$_DFFE_PP_/CLK at 0.6287, mean 0.5759; 42 of 899 port registers over

The one pin over the slew limit, by 0.6 ps, is the input of a repair buffer
at the east end of a 206 um wire from ``rebuffer5150`` along the south leg,
on the L2 route. The flow repairs slew on its wire estimates with the open
flow's default margin, and the routed wire came out slower. A slew margin for
the top's repair, or a repair stage on the routed top, is the next fix; it
changes the layout, so neither could be signed off in the time left, and the
miss stands in ``signoff/pending`` for both configurations of the top.

The port skew miss grew from 51.8 ps on 15 registers (top-route-12) to
52.8 ps on 42. The late registers are now L2 output registers of the east
strip behind gates that the hook left in place (``clockgate$_548`` on
``clkbuf_leaf_148_clk``), because on the tree stage's wire estimate they were
not late. The whole strip's branch runs east
through weak trunk buffers (``clkbuf_4_1_0_clk`` BUFx3,
``clkbuf_7_2_0_clk`` BUFx4, ``clkbuf_8_5__f_clk`` BUFx4f), and a gate moved
one level up still waits for that trunk. Moving gates treats the leaves, not
the cause. Sizing the trunk to the strip after the tree is the planned fix,
and it too needs new whole runs.

The run ended ``SIGNOFF FAIL`` (27 passed; failed: clocks, electrical,
levels). DRC passed (340 windows). The levels check failed because the main
checkout held no whole passing run of the bank, only a partial one
(``--only`` of some checks), so the top counted each bank with no power:
the run's power (46.4 mW) and IR drop (1.03%) leave the banks out and are
not used. top-signoff-9, on the same grid and with the banks' power, gave
240.2 mW and 1.20% and 1.25%. A whole run of the bank in the same checkout
must come before the top's next run.
