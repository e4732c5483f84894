bank-route-1: back-to-back macros a sliver apart
=================================================

The first global route of the bank (bank-grt-1), on the database of
bank-cts-3, ended with 300 tracks over the router's adjusted capacity on 296
gcell edges, none of them short of real tracks. The tightest gcells lie at the
south end of the first macro channel, around (42, 43) um, and 6.4% of the die
is estimated above what detailed routing can fill.
Timing on the global routes held (setup +24.3 ps at the slow corner, hold
+15.0 ps at the fast corner), so the design went on to detailed routing
unchanged.

Detailed routing did not converge. It ran 20 rounds in 10 minutes and 41
seconds and kept six markers to the end, all of them metal spacing on M1, M2
and M3 along two vertical lines 33.6 um long: between ``g_way[1]`` and
``g_way[2]`` at x = 63.008 um, and between ``g_way[3]`` and ``g_way[4]`` at
x = 99.728 um. The macros' obstructions cover M1 to M3 over their whole
outline, and the macro script rounded each position to the nearest site, which
left the pairs that stand back to back 10 nm apart. No wire can mend that, so
the router spent its rounds on it. The router's report lines are kept in
``tools/logs/bank-runs.txt``.

The macro script now keeps back-to-back macros two sites (0.108 um) apart and
rounds every position up to the site grid, so each gap is at least that wide.
In the same run the filler step stopped, because the fillers were listed for
the regular threshold flavor only and the rows hold cells of all three. The
flow now lists the fillers of all three flavors and leaves out the decap
cells, whose M1 shapes would break spacing to wires that are already routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Back-to-back gap
     - Overflow (tracks)
     - Router markers
     - Detailed route time
   * - bank-route-1
     - 0.010 um
     - 300
     - 6
     - 10 min 41 s
   * - bank-route-2
     - 0.118 um
     - 247
     - 3
     - 1 min 44 s

The markers between the macros are gone in bank-route-2. Not measured in
bank-route-1: timing on extracted wires and everything after the fillers.
