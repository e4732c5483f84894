top-route-3: global and detailed routing of the top
===================================================

The database of top-cts-5 was routed globally on M2 to M7, repaired on its
global routes, routed in detail, filled and streamed with the banks' GDS
merged (``make route-top gds-top``). The same steps on top-cts-1 and top-cts-4
gave top-route-1 and top-route-2, with the figures in ``runs.csv``.

The global route ended 413 tracks over the router's adjusted capacity on 411
gcell edges, none of them short of real tracks. The tightest gcells lie near
the west edge at (24, 113) um, at 108% of what detailed routing can fill. The
repair on global routes buffered 21,545 nets that run into or over the banks,
to sharpen their edges, and added 2,357 hold buffers, so the top grew from
80,865 to 103,541 cells. Detailed routing
left no marker after 38 s. The router's lines are kept in
``tools/logs/top-runs.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Setup WNS, fast (ps)
     - Hold WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Clock latency, slow and fast (ps)
   * - clock tree (top-cts-5)
     - -34.5
     - +35.2
     - -48.7
     - -26.8
     - 586.2, 328.7
   * - global route (top-grt-3)
     - -43.3
     - +28.5
     - -57.5
     - -33.6
     - 649.6, 373.0
   * - detailed route, extracted (top-route-3)
     - -31.4
     - +37.5
     - -47.7
     - -26.0
     - 562.6, 311.3

Every miss in the table is the ``rst_n`` to ``req_ready`` path of top-cts-1.
Without it the routed top has +6.5 ps of setup slack at the slow corner
(``u_coalesce.t5_new_word_q[89]``) and +9.3 ps of hold slack at the fast
corner. The shift mode meets setup by 3.3 ns and hold by 9.3 ps. The global
route's estimate of the clock wires is 60 to 90 ps slower than their
extraction, so the figures of that stage are the most pessimistic.

The final report warns that 14.3% of the supply pin metal of ``u_bank0`` is
joined by no wire or via of the top's grid, for VDD and VSS alike. The stacked
vias from the M8 straps reach the other pin shapes.

The route report was run once more on the routed database of top-route-3
with a marker list of one short (``tests/cases/almond_sfw_router_markers.rpt``)
in place of the router's own, and failed as it should:

::

   FAIL routing: 1 markers left by the router (see tests/cases/almond_sfw_router_markers.rpt)
   stage_verdict: FAIL (1 failures)

Not checked by the flow: scan shifting on the routed netlist, and timing flat
across the banks.
