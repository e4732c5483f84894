top-place-1: placement of the top, timing and congestion
=========================================================

Timing is at the slow corner with ideal clocks, 5% derates and 30 ps of setup
uncertainty, after the open flow's timing repair of the placed design.
Congestion is a global route of the placed design on M2 to M7, before the
clock tree. top-place-1 to top-place-5 read provisional bank views written
from the bank's placed database; from top-place-6 on, the top reads the views
that the bank flow writes from its routed bank.

The first attempt never reached the top. The rule for the provisional views
listed the bank's placed database as a prerequisite, so make rebuilt the bank
from its changed RTL in the bank's own build folder. No file of the bank flow
is a prerequisite of the top now, and provisional views are written only when
missing or when ``make top-bank-views`` asks for them.

top-place-2's repair was taken back whole, because the layout constraints
timed ``scan_en`` at the functional period, and its tree to 12,204 scan
enables across the die came out 390 ps late:

::

   [INFO RSZ-9930] The repair is taken back (WNS -900.881, TNS -252810.3, area -1.2%)
   592   -390.4  scan_en -> u_l2_out.skid_q

``scan_en`` changes only between shift and capture, so the layout
constraints give it, like ``scan_in`` and ``scan_out``, ten cycles with the
hold check kept. The repair of top-place-3 then met timing only by sizing over
10,000 cells into the excluded low-drive masters. The open flow's repairs at
the floorplan and after placement do not read the list of excluded cells, and
a hook now bars them in both (top-place-4 for the repair after placement,
top-place-7 for the floorplan). A second repair pass (top-place-5) changed no
cell and was dropped.

With the routed bank's views and every excluded cell barred (top-place-7),
the corner by the notch overflowed: placement had filled the channels with
the top's registers (1,714 queue flops and 3,968 buffers in the channel under
the notch alone), and the routes piled up at bank 2's pins. Soft blockages
over the four channels cured that (top-place-8), but the L2 port buffers,
which join no group, were then pushed out of the fenced east strip and out of
the channel beside it, up to 300 um from their pins. The fence now stops
10.8 um short of the L2 pins, and the port buffers and their repeaters take
those rows (top-place-9).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Overflow (tracks)
     - Die above 100%
   * - top-place-1
     - first placement, no timing repair
     - -241.1
     - -49,444
     - 667
     - 0.3%
   * - top-place-2
     - timing repair, ``scan_en`` at 1 GHz
     - -211.3
     - -45,906
     - 717
     - 0.1%
   * - top-place-3
     - ``scan_en`` at the shift period
     - +30.3
     - 0
     - 485
     - 0.2%
   * - top-place-4
     - excluded cells barred in the repair
     - -115.5
     - -5,027
     - 774
     - 0.3%
   * - top-place-5
     - second repair pass
     - -113.7
     - -4,895
     - 766
     - 0.3%
   * - top-place-6
     - views of the routed bank
     - +15.1
     - 0
     - 4,696
     - 1.2%
   * - top-place-7
     - excluded cells barred at the floorplan
     - -66.2
     - -1,196
     - 9,728
     - 2.0%
   * - top-place-8
     - soft blockages over the channels
     - -409.2
     - -44,031
     - 472
     - 0.1%
   * - top-place-9
     - east strip fence clear of the L2 pins
     - +25.4
     - 0
     - 103
     - 0.0%

The overflow in the corner by the notch (x 140 to 230 um, y 50 to 100 um) and
at the east strip's entrance (x 430 to 490 um, y 50 to 95 um):

.. list-table::
   :header-rows: 1

   * - Run
     - Overflowing edges
     - Corner by the notch
     - East strip entrance
     - Tightest area
   * - top-place-7
     - 6,896
     - 3,847 (5,647 tracks)
     - 350 (518 tracks)
     - 122% at (202.9, 76.4)
   * - top-place-9
     - 94
     - 4 (2 tracks)
     - 0
     - 104% at (23.9, 111.7)

The corner carries its buses once the channels hold only repeaters, so the
write-back queue stays in the top logic.

In top-place-9 the worst paths are the decode multiply, from
``u_decode.t2_pitch_q`` to ``u_decode.t3_low_product_q`` and
``t3_high_product_q`` (+25.4 ps), and the feed-through from ``rst_n`` to
``req_ready`` (+28.1 ps, of its 120 ps). In top-place-4 the multiply missed by
115.5 ps through 21 cells of logic, 7 of them full adders (``FAx1``, 50 to
120 ps each), so it is the path that the RTL leaves least room on. Before any
repair, the worst were ``l2_ready`` to the skid buffer and output register
(5 gates and 9 buffers to 888 registers, against 470 ps) and the credit return
from ``u_l2_out.accepted_q`` in the east strip to ``u_wbq.ready_q`` in the top
logic, which the repair closes.

top-place-9 has 72,893 standard cells of its own, taps not counted, 6.8% of
them SLVT. They and the four memories take 14,789 um2, and the top logic
region is at 58.0% utilization. Its 24 chains hold at
most 509 flops.

In the shift mode the only miss is the combinational path from ``rst_n`` to
``req_ready`` (-121.9 ps). The shift constraints give every port half the
period, which leaves a path from an input straight to an output no time, so
that path needs its own budget in those constraints.

Not checked: hold at the fast corner, timing with a clock tree, detailed
routing, and scan shifting in simulation.
