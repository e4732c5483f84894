top-route-20: hold margin on the top's inputs
=============================================

top-route-17 left the path from ``l2_ready`` to ``u_l2_out.skid_q[0][209]``
at +0.4 ps of hold at SS on sign-off's extraction (top-check-17), and the
flat timing of the top with its four banks failed on it at func SS, by
-2.8 ps. That path ends on an L2 skid register that the tree clocks late, and
the ports' budgets count from the mean clock arrival: the later a port
register's clock, the less hold its input path has. The flat timing reads the
constraints with the banks' registers in the mean, which moved the mean from
531.0 ps (the top's own registers) to 502.6 ps, so its input paths had 28 ps
less hold than sign-off's.

Change
------

The layout's constraints now ask the data inputs (``req_valid``,
``req_data``, ``l2_ready``) for their earliest arrival 30 ps before the
budget, so that hold repair keeps 30 ps in hand on every input path
(commit ``e772a75``). ``rst_n`` keeps its budget, since it also feeds
``req_ready`` through gates. Sign-off's constraints are unchanged.

The build folder had been lost with the machine's restart, so the bank, its
views, the top and the ECO were all rebuilt from the committed files at that
commit. The bank's sign-off figures came out the same as bank-signoff-9
(bank-signoff-12).

Result
------

The two repairs on the global routes added 3,293 and 717 hold buffers; the
top has 84,638 cells of its own (85,011 on top-route-17), 15,894 um2 of
cells and memories, and 14.8% SLVT. The trunk-sizing step found the latest
port register at +27.2 ps on the global routes, under its 28 ps target, and
sized nothing. The global route ended with 287 tracks of overflow (276 on
top-route-17), most on M6, and the detailed router left no marker. The
flow's routed figures, against its own constraints with the margin: setup
-30.2 ps at SS (the ``rst_n`` to ``req_ready`` feed-through, as on every
routed top), hold -43.8 ps at SS (the same path), port registers from -46.4
ps of the mean at SS.

``make flat-timing`` on this layout passes: func SS setup +19.5 ps and hold
+27.1 ps (from -2.8), func FF setup +83.3 ps and hold +8.3 ps, shift SS hold
+34.6 ps, shift FF hold +13.8 ps. Its whole sign-off run is top-signoff-13.
