bank-place-3: five ways and fourteen chains
============================================

With five ways the bank has 7,505 flops. The first placement of that netlist
stopped in scan stitching, which refuses chains over 600 flops:

::

   [ERROR FLW-0931] 7505 flops need chains of 626, over 600.

The package now gives the bank 14 scan chains, and the stitching script and
the floorplan check count the chains from the ``scan_in`` ports instead of
assuming 12. The rerun placed the bank with 14 chains of at most 537 flops,
and every placement check passed. The placed netlist and the one after the
clock tree were both proved equal to the RTL, with ``scan_en`` held at 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - bank-place-2 (4 ways)
     - 142.56 x 71.28
     - 54.4%
     - +59.4
     - 0
     - +2.9
     - 22,708
   * - bank-place-3 (5 ways)
     - 152.28 x 76.14
     - 54.1%
     - +34.8
     - 0
     - +0.1
     - 25,278
   * - bank-cts-3 (5 ways)
     - 152.28 x 76.14
     - 57.7%
     - +45.9
     - 0
     - +13.7
     - 29,221

The five macros stand as two facing pairs and a single mirrored macro with
its own channel, all flush with the north edge. The worst placed path runs
from the port register ``b0_set_select_q[13]`` to the credit counter
``u_evict.outstanding_q[2]`` through 25 cells, and the same pair of registers
(``b0_set_select_q[15]``, 25 cells) is worst after the tree. Hold repair after
the tree added 3,516 buffers, again mostly on scan inputs. The core is 17%
larger in area than the 130 x 65 um of the plan, because the synthesized
cells need it at 54%.

Not run here: global and detailed routing, extraction, and the sign-off
timing, clock and power checks.
