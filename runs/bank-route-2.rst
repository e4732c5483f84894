bank-route-2: pin access at the macros' M4 pins
================================================

With the macros apart, bank-route-2 left three markers, all on M4 at the
south-west corner of ``g_way[3]`` (x = 91.52 to 91.58 um, y = 43.59 to
43.70 um): a short to ``VSS``, an end-of-line spacing to the macro and a metal
spacing, all on the net into ``rdata_out[0]``. Extraction refuses a layout
with a short, so this run has no timing on routed wires.

Each data pin of the register file is a 24 nm square on M4 at the macro's
edge. The macro's M4 supply pins begin 48 nm from that edge, one M4 spacing
past the signal pins, and its M4 obstruction begins at 100 nm. An M5 track
that crosses the 100 nm strip invites a via onto the pin whose M4 landing
reaches into the supply pin. Whether a track falls there depends on how the
macro's origin meets the M5 pitch (48 nm) on the site grid (54 nm), so the
fault came and went with the macro positions: ``g_way[3]`` at x = 91.476 um
has a track 24 nm inside its edge, while ``g_way[1]`` at x = 54.594 um has
none closer than 42 nm.

A hook before global routing (``flow/scripts/bank_route_keepouts.tcl``) now
closes M5 over each macro's pin strip, measured from the pin side to the
master's M4 obstruction. The router then reaches every pin along M4 from
outside the macro. The final report deletes these routing obstructions before
it writes the DEF, so the hand-off DEF and GDS carry none of them. The
abstract closes M5 over the whole bank in any case.

.. list-table::
   :header-rows: 1

   * - Run
     - Keep-outs
     - Router markers
     - Detailed route time
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - bank-route-2
     - none
     - 3
     - 1 min 44 s
     - not timed
     - not timed
   * - bank-route-3
     - M5, 0.100 um strips
     - 0
     - 33 s
     - +25.6
     - +13.3

The keep-outs cost the global route 56 tracks of overflow (247 to 303 over
the adjusted capacity, none short of real tracks), and the repair on global
routes added 195 more cells. Slack on the global routes fell from +24.5 to
+16.3 ps, and came back to +25.6 ps once the routed wires were extracted.

The route report was run once more on the routed database of bank-route-3
with the marker list of bank-route-2 in place of its own, and failed as it
should:

::

   FAIL routing: 3 markers left by the router (see .../route-2-drc.rpt)
   stage_verdict: FAIL (1 failures)
