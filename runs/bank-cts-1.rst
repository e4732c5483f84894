bank-cts-1: macro clocks behind a clock gate
=============================================

The clock tree hook takes the data macros' clock pins off the clock net before
the tree is built and hangs each macro on a copy of its nearest leaf buffer
afterwards. In bank-cts-1 the search for leaves took every buffer that drives
a flop's clock pin, so two macros were hung beside buffers of gated branches:

::

   cts_repair: g_way\[2\].u_data.u_macro clocked beside clkbuf_0__07348_
   cts_repair: g_way\[3\].u_data.u_macro clocked beside clkbuf_leaf_1__07296_

Those macros would have been clocked only while an unrelated enable was on.
The hook now follows the tree from ``clk`` through buffers alone and takes
leaves only from that ungated part. In bank-cts-2 every macro hangs on an
ungated leaf, and the equivalence checker proved the netlist after the tree
equal to the RTL (``make equiv-bank BANK_EQUIV_STAGE=cts``, exit 0).

Hold repair added 3,209 buffers in bank-cts-1 and 2,716 in bank-cts-2. Of
the repaired ends, 2,413 were scan inputs: the flow's constraints leave
``scan_en`` free, so each flop-to-flop shift path is held to the 10 ps hold
uncertainty and the 15 ps margin at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Utilization
   * - bank-cts-1
     - +18.5
     - 0
     - +14.7
     - 3,209
     - 59.6%
   * - bank-cts-2
     - +41.3
     - 0
     - +14.8
     - 2,716
     - 57.6%

The worst setup path of bank-cts-2 runs from the input ``evc_ready`` to the
eviction word counter ``u_evict.count_q[2]`` (9 cells). Register clock
latencies at the slow corner lie between 301 and 384 ps (median 320 ps), and
the clock gates' own clock pins at about 190 ps. Wires are estimated, not
routed or extracted, and nothing here was timed by the sign-off command.
