bank-place-1: first placement and its checks
=============================================

The first placement of the bank used a core sized to 54% of the scan netlist
(140.94 x 70.47 um). The stage's checks failed on the supplies:

::

   stage_verdict: func
     FAIL supply pin scan_out_0_inv/VDD is unconnected
     FAIL supply pin scan_out_0_inv/VSS is unconnected
     ...
   stage_verdict: FAIL (20 failures)

The inverters that end the chains of odd length were created after the power
grid had connected every cell, so their supply pins stayed open. The
stitching script now runs ``global_connect`` after it adds them, and the next
run passed every check. Two more bad inputs were given to the checks once: a
copy of the functional constraints without output delays and with
``scan_en`` misspelt, and a copy of the placed DEF with one pin moved east.

Each failed as it should: the first on the output ports that ``check_setup``
found without a delay and on the port name that matched nothing (the timer's
line is kept in ``tools/logs/bank-runs.txt``), the second on the pin side.

::

   FAIL constraints: check_setup reports gaps (see func.check_setup.rpt)
   FAIL constraint matches nothing: ... port 'scan_enable_typo' not found ...
   FAIL pin evc_data[63] at x = 107.325 is east of the middle (71.550)

The pin case stays in ``tests/cases/sfw_bank_pin_moved.def``, remade from the
current placement, and ``make check-floorplan-bank`` fails if it ever passes.

The placed utilization came out at 55.5% against 53.6% at the floorplan,
because placement adds port and repair buffers. The outline now leaves 3.5%
of the cell area for them (bank-place-2).

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Placed utilization
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - bank-place-1
     - 140.94 x 70.47
     - 55.5%
     - +50.2
     - +0.9
   * - bank-place-2
     - 142.56 x 71.28
     - 54.4%
     - +59.4
     - +2.9

Placement is timed with ideal clocks. Its worst path runs from the port
register ``b0_set_select_q`` to the credit counter ``u_evict.outstanding_q``
through 29 cells, with 59 ps to spare in bank-place-2.
