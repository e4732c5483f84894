top-signoff-1: first sign-off of the routed top
===============================================

The sign-off command ran whole on the GDS of top-route-3 (``make gds-top``),
with 8 cores and ``--record``, while no other sign-off ran. It took 1 hour 57
minutes, most of it the DRC deck on 333 of the die's 1,664 windows. The banks
were read from their own views and GDS, as ``signoff/almond_sfw.toml`` names
them: ``build/sfw_bank/views/`` for the abstract and the three Liberty views,
and ``build/sfw_bank/final/sfw_bank.gds``, which is the file that the top's
GDS merge reads. The verdict was ``SIGNOFF FAIL``: 25 checks passed, and
``structure``, ``crossings``, ``clocks``, ``ir`` and ``drc`` failed. The
report's lines are kept in ``runs/excerpts/almond_sfw-signoff.txt``.

Timing passed at every corner in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, func (ps)
     - Hold WNS, func (ps)
   * - SS (flow's route report)
     - -31.4 (``req_ready``), +6.5 elsewhere
     - -47.7 (``req_ready``), +9.3 elsewhere at either corner
   * - SS
     - +16.2
     - +29.4
   * - TT
     - +75.5
     - +14.1
   * - FF (flow's route report)
     - +37.5
     - -26.0 (``req_ready``), +9.3 elsewhere
   * - FF
     - +84.3
     - +5.4

The sign-off's timer gives the ``rst_n`` to ``req_ready`` feed-through one
clock arrival at both ends, as top-cts-1 expected, so the path meets its
budget there. The port registers lie within 42.6 ps of the mean arrival
(limit 50 ps) after top-cts-5, the clock latency is 569 ps and the skew of
the top's registers 86.9 ps.

The failures, their causes and what followed:

- ``structure``, 17 unread inputs. They are the LOD fractions
  ``lod[3:0]`` of lanes 4 to 7 and the reserved header bit 296, which the
  interface specification ignores. Lanes 0 to 3 also carry the descriptor of
  a descriptor write, so their fractions are read. The configuration now
  lists the 17 bits under ``[[allow]]`` with that reason.
- ``crossings``, 56 crossings from ``scan_in`` to ``u_bank*.scan_in``. The
  functional constraints take setup off the scan inputs, so the command
  counts them as asynchronous, and the bank chains run from the ports
  straight into the banks. In this mode ``scan_en`` holds every scan
  multiplexer on its functional input. The configuration lists them as
  static.
- ``clocks``, clock slew of 72.8 ps at the typical corner against 60 ps, on
  25 register clock pins. They are the registers on the two leaves that the
  queue memories were hung on: a memory's clock pin (25 fF) loads a leaf as
  much as 50 register clock pins. Each memory is now clocked by a copy of
  the leaf buffer, fed from the leaf's input net (top-cts-6). On the routed
  database of top-route-4 the router's timer finds no register clock pin
  above 55 ps at the typical corner.
- ``ir``, 4.70% on VDD (32.9 mV at ``u_bank1``) and 4.82% on VSS (33.7 mV
  at ``u_bank0``), against 2%. The command feeds each bank's 69 mA into its
  M5 pin straps along the bank's centre line. Over bank 1 the nearest VDD
  strap of the M8 mesh lies 3.7 um from that line, and the 0.12 um wide bank
  straps carry about 1.8 mA each over that distance, which takes 27 of the
  33 mV. Bank 0's centre line lies on a VDD strap (11.5 mV) but 3.6 um from a
  VSS strap. The grid needs M8 straps of both supplies within about 1 um of
  every bank's centre line. That is a change at the floorplan, so it stands
  in ``signoff/pending``.
- ``drc``, 507 markers of ``M6.W.2`` (no M6 shape taller than 640 nm). The
  stacked vias from the M5 straps to the M8 straps put 15 cuts across the
  1.2 um width of each M8 strap, which leaves an M6 landing 1.146 um tall at
  every crossing. No more than 7 cuts in that direction, or an M6 strap to
  land on, would meet the rule. This is a floorplan change too, and stands in
  ``signoff/pending``. All other markers lie in the 13 rules that stock
  blocks also break.

The checks that the layout of top-route-4 or the new configuration entries
could change were run again with their own output folder (top-signoff-2).
The DRC deck and the mutants were not run again: the grid, and so the cause
of ``M6.W.2``, is the same, and the RTL did not change.
