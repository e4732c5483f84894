top-route-9 and top-signoff-5: M8 pairs every 2.7 um
====================================================

top-route-9 was the top of top-route-8 with M8 supply pairs every 2.7 um and
0.5 um between the straps of a pair (commit ``15d719e``), rebuilt from the
floorplan (``make gds-top``, 7 minutes). The router left no marker. Its
global route had overflowed by about 1,090 tracks in the trial of the same
grid, against 109 with pairs every 5.4 um.

The sign-off command ran its layout checks on it (``--only placement, grid,
routing, electrical, parasitics, slack, corners, power, ir, drc, lvs,
macros, structure, equiv, gatesim``, own output folder), while a flat timing
session shared the machine. The run was stopped in the DRC deck after 30
minutes, once two results had decided the grid:

- ``ir``: 1.53% on VDD (10.7 mV) and 1.57% on VSS (11.0 mV), under the
  top's 2%. The command asked for the two IR rows of ``signoff/pending`` to
  be removed.
- ``slack``: setup at SS missed by 18.4 ps, from
  ``u_coalesce.drain_word_q[25]`` to ``u_xbar.upd_addr_q[138]``, on 16 of
  26,085 endpoints (TNS -126.3 ps). The flow's route report had shown the
  same paths (24 endpoints, worst -31.6 ps at ``u_coalesce.fill_data_q``),
  beside the ``rst_n`` to ``req_ready`` path that its timer always misses,
  and they had not been read before the run started.

The paths run from the coalescer's drain registers to the crossbar's input
registers, across the top logic. With M8 straps every 1.35 um on average,
the stacked vias from each M5 strap chop half of the M6 tracks every 5.4 um,
so these nets took longer routes. Placement, equivalence, gate-level
simulation, LVS, routing, electrical and power checks passed.

What followed: the flow returned to pairs every 5.4 um (commit ``9c949c0``),
whose layout meets timing and misses IR drop by 0.2 points (top-signoff-4).
A grid that adds M8 straps only over the banks' centre lines, or an ECO that
repairs these 16 paths on the routed database, would answer both; neither
was tried.

The flow of commit ``9c949c0`` rebuilt the top from its floorplan
(top-route-10, 7 minutes): its final DEF is byte for byte the one that
top-signoff-4 read (SHA-256 ``88fe6d64...``), with the same route report
(setup -30.2 ps and hold -52.9 ps on the ``rst_n`` to ``req_ready`` path
alone, 84,354 cells, no router marker). Its GDS, streamed again, differs in
its bytes from the one that top-signoff-4 read; it was not compared shape by
shape, and the sign-off command has not read it.
