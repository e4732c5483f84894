top-cts-4: port registers clocked late
======================================

The port budgets count from the mean clock arrival at the registers, and the
sign-off command holds every register on a port path to within 50 ps of that
mean. top-cts-1 left two groups of port registers late, each behind its own
clock gates: the input registers of the ingress behind ``clockgate$_6``, and
the L2 output and skid registers of the east strip behind gates that hang on
weak leaf buffers (``BUFx3``) at the far end of the tree. Timed on the
extracted wires of top-route-1 at the slow corner, the 930 port registers lay
between 36.6 ps before and 58.5 ps after the mean, with 16 ingress and 16 L2
registers more than 45 ps late.

The hook after the tree now finds the port registers that arrive more than
``TOP_PORT_SKEW_LIMIT`` after the mean, and hangs each of their clock gates on
the input net of the buffer that fed it, which takes that buffer's delay out
of every register behind the gate. Port registers without a gate are left as
they are.

.. list-table::
   :header-rows: 1

   * - Run
     - Limit (ps)
     - Gates moved
     - Port register offsets, routed, slow (ps)
     - Worst setup, other than ``req_ready`` (ps)
     - Worst hold, fast, other than ``req_ready`` (ps)
   * - top-cts-1 (top-route-1)
     - none
     - 0
     - -36.6 to +58.5
     - +8.2
     - +6.7 (slow corner: -0.2)
   * - top-cts-4 (top-route-2)
     - 25
     - 37
     - -52.2 to +24.2
     - +8.0
     - +11.2
   * - top-cts-5 (top-route-3)
     - 45
     - 9
     - -46.8 to +36.3
     - +6.5
     - +9.3

At a limit of 25 ps, gates that were only 30 to 40 ps late came out as much
as 52 ps early once routed, because the leaves they left had long wires. The
move also took back skew that the tree builder had spent on the paths from
the write-back queue to the east strip: at the clock tree stage the skid
registers then missed by up to 19.2 ps, and repair on the global routes won
it back. At 45 ps only the latest gates move, and the routed offsets stay
inside the limit with 3 ps to spare. top-cts-5 went on to sign-off.

The offsets above are the router's timer on its own extraction, one corner,
with the memories counted among the registers. The sign-off figure is in
top-signoff-1.
