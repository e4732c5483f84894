top-route-15 to top-route-18: sizing the top's clock trunk
============================================================

top-signoff-11 left two misses on top-route-14: the port registers of the
east strip were clocked up to 52.8 ps after the mean at SS (limit 50 ps), and
one pin was 0.6 ps over the 320 ps slew limit. These four builds of the top
decided how both are mended. Each started from the flow of commit
``a4e4733`` with the changes named below; 15 and 17 were built in the main
checkout, 16 and 18 in a second checkout of the same commit with the same
changes. The distances from the mean below are read with the sign-off's own
arrival helper (the mean of the early and late arrival of every rising-edge
register), in a session of the timer that loads one build's routed database,
the slow corner's Liberty and the named parasitics.

Slew
----

The repair on global routes now holds slew 15% under the limit
(``TOP_GRT_SLEW_MARGIN``), for that stage's repair only. On top-route-15 the
sign-off's electrical check passed but for the stale pending row
(``signoff run --only clocks,electrical``, stopped after electrical), and so
it did on top-route-17.

Sizing at the tree stage (top-route-15 and 16)
-----------------------------------------------

top-route-15 sized, after the tree, the clock buffer that lay on the clock
paths of the most late port registers. That chose buffers ever nearer the
root (15 steps, up to ``clkbuf_1_0_0_clk``), which moved the mean with the
branch, and the worst register's estimate rose from +59.3 to +69.3 ps. On the
sign-off's SS extraction of that layout the port registers lay from -20.3 to
+58.1 ps of the mean: worse than top-route-14.

top-route-16 kept at the tree stage only a step that brought the register
furthest from the mean nearer to it. It stopped at +43.2 ps on the tree
stage's estimate, but once routed the flow's extraction put
``u_l2_out.skid_q[0][15]`` 59.9 ps ahead of the mean: sizing
``clkbuf_7_2_0_clk``, which feeds both halves of the strip, had made its
early half earlier too. Compared register by register with the routed tree,
the tree stage's estimate put the port registers 15.5 ps later on average
(standard deviation 11.9 ps, up to 39.3 ps later), so it cannot judge a
50 ps window.

Calibration on top-route-15
---------------------------

Against the sign-off's SS extraction of top-route-15, the port registers'
distances from the mean differed by:

.. code-block:: text

   estimate on global routes     mean -3.7 ps, sd 6.1 ps, -14.3 to +12.2 ps
   the flow's routed extraction  mean -7.3 ps, sd 6.5 ps, -15.3 to  +2.7 ps

So the sizing moved to a hook after global routing, judged on the global
routes (``flow/scripts/top_grt_clock.tcl``), with the sized buffers' nets
routed again.

Sizing on global routes (top-route-17 and 18)
----------------------------------------------

top-route-17 keeps a step only if it brings the register furthest from the
mean, early or late, nearer to it, while that register is more than
``TOP_PORT_SKEW_TARGET`` (28 ps) late. It sized ``clkbuf_8_5__f_clk``
(BUFx4f to BUFx6f) and ``clkbuf_leaf_148_clk`` (BUFx8 to BUFx12f), and
stopped with ``u_l2_out.out_q[252]`` at +39.2 ps on the global routes. On the
sign-off's SS extraction the port registers lie from -28.6 to +36.3 ps of
the mean, and ``signoff run --only slack,electrical`` passed both: setup
+41.2 ps and hold +0.4 ps (both at SS), slew within the limit.

top-route-18 kept instead the step that lowered most the registers' total
distance beyond 28 ps. That took ``clkbuf_7_2_0_clk`` first again and left
``u_l2_out.skid_q[0][15]`` 42.2 ps ahead on the global routes (56.8 ps on
the flow's routed extraction), so it was dropped.

Outcome
-------

The flow of top-route-17 is committed (``7a5b098``). It was rebuilt from
that commit as top-route-19, with the same figures, and its whole sign-off
run (top-signoff-12) was lost unfinished when the machine restarted. Its hold
slack of +0.4 ps at SS is thin: the path runs
from ``l2_ready`` to ``u_l2_out.skid_q[0][209]``, an L2 skid register that
the tree still clocks late (the later a port register's clock, the less hold
its input path has against a budget that counts from the mean).
The next top, top-route-20, keeps 30 ps of hold in hand on the inputs
(``runs/top-route-20.rst``).
