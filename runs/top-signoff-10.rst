top-signoff-10: a clock gate left alone on its leaf
===================================================

top-route-13 is the top of top-route-12 with the tree step's port skew limit
lowered from 45 to 35 ps (``runs/top-signoff-9.rst``). Its whole sign-off
run (main checkout, commit ``0dd329e``, ``-j 8``) was stopped by hand after
25 minutes, once the slack check had failed on hold:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1476 s
           fail hold/func/FF: -0.002993 ns (at least 0), l2_ready to u_l2_out.out_q[273]$_DFFE_PP_/D; 2 of 26165 endpoints miss, by 0.004268 ns in all

The capturing register's clock arrived at 421.9 ps at FF, 113 ps after the
register that the input delay refers to (308.9 ps). Its gate
(``clockgate$_560``) was the one port gate left on the leaf buffer
``clkbuf_leaf_142_clk`` once the hook had moved the others from it, and that
BUFx3 took 78.6 ps to reach it. The same lateness would also have broken the
port skew limit. The first run of the ECO's top on this layout had been
stopped with it; it had also shown that the command refuses a frozen start
layout equal to the final one (below).

Fixes
-----

- The hook now moves every port register's gate that hangs on a leaf from
  which it moves one, so that no port gate is left alone at the end of a
  wire laid out for a whole cluster (top-route-14).
- The ECO's top configuration freezes the top's netlist instead of its DEF,
  since the command stops with "frozen.start is the final layout itself"
  when the two layouts are the same file content. ``make eco-top`` compares
  the two DEFs byte for byte instead.
