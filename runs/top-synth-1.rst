top-synth-1: first synthesis of the top
=======================================

The top is synthesized with each bank as a black box given by the bank's
slow timing view, and with the descriptor and queue memories by their
Liberty. Its first synthesis gave 61,638 cells of its own, twice and a half
the specification's estimate of 20,000 and over the sign-off ceiling of
40,000 cells. Synthesis counted about 45% of the gates in ``sfw_coalesce``,
whose lane-by-entry compare and merge on every beat is most of the top's
logic. The RTL changed under the later runs, and the netlist that
top-place-2 and top-place-3 placed has 58,769 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (own)
     - Flops
     - Clock gates
     - SLVT
     - Worst slack, synthesis estimate (ps)
   * - top-synth-1
     - 61,638
     - 11,888
     - 713
     - 11.7%
     - -236 (``rst_n`` to ``req_ready``)
   * - top-synth-2
     - 58,769
     - 12,204
     - 618
     - 5.0%
     - -344 (``u_coalesce.t4_offset_q`` to ``u_coalesce.t5_value_q``)

The flops of top-synth-2 by unit, against the specification's structure
count of about 10,000:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - ``sfw_wbq`` (assembly registers, queue metadata)
     - 4,445
   * - ``sfw_coalesce``
     - 3,986
   * - ``sfw_l2_out`` (read register, output register, skid buffer)
     - 1,193
   * - ``sfw_ingress``
     - 891
   * - ``sfw_decode``
     - 882
   * - ``sfw_xbar``
     - 432
   * - ``sfw_desc_table``
     - 369
   * - reset stages and bank status
     - 6

Left open: the cell count is over the ceiling of the sign-off limits. That
is a matter of the RTL and its estimate, not of the layout, and it is not
changed here. The floorplan is sized from the measured area, so the top logic
region grew from the specification's 100 um to 139.9 um.
