=====================
Design review record
=====================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row gives a case that failed, the fix
now in the Almond-SFW design specification, and the bench run or flow run
that covers it. Six rows come from a second reading of the revised plan,
and the last row from the protocol model check. No requirement was eased.
Later work that changes the architecture is reviewed the same way and added
here.

.. list-table::
   :header-rows: 1
   :widths: 36 8 36 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Updates A, B, A to one bank in consecutive cycles. The second A reads
       before the first is written and merges with stale data. Distances 2 and
       3 fail alike.
     - high
     - History registers B6 and B7. The merge takes the newest colliding write
       from the write register, B6 or B7.
     - same_word, random
   * - One written-line miss per wave stalls B1 for up to 12 cycles, so a bank
       needs 28 cycles for 16 updates and writes land 17 cycles after the port.
     - high
     - Allocate at once. The victim moves to an eviction entry, and
       back-pressure acts only through withheld credits.
     - evict_pressure, workload
   * - A flush on the beat after a wave raises ``ctl_flush`` before the wave's
       updates are sent. ``ctl_flush_done`` fires before set 15 is swept.
     - high
     - The flush travels in order to T6 and waits for empty tables and
       crossbar. Completion waits for the sweep, the eviction entries and the
       write-back path.
     - flush
   * - ``rst_n`` low with ``req_valid`` high takes and drops two beats. A
       one-cycle pulse lets the levels leave reset apart. Reset between two L2
       halves leaves an open burst.
     - high
     - ``req_ready`` gated by ``rst_n`` and both reset stages. Equal reset
       stages at both levels. Every L2 write is complete on its own.
     - reset
   * - A mip-used map with 13 mips writes mip 9. Mip count 0 wraps the clamp.
       ``u`` or ``v`` outside the map writes other data.
     - high
     - Width and height in the descriptor, lanes outside dropped, mip-used
       clamped to 7, mip count 0 taken as 1.
     - decode_limits
   * - Pitch 256 cells with the bank from ``line[1:0]`` sends a 2 by 8 word
       footprint to one bank (one wave in 16 cycles).
     - medium
     - Bank hash ``line[1:0] ^ line[3:2] ^ line[5:4]``, with ``line[1:0]``
       recovered from bank and set.
     - workload
   * - Miss on word 0 with a clean victim, hit on word 1, eviction. Word 0
       leaves as identity and its update is lost.
     - medium
     - Allocation sets the allocating word's written bit.
     - evict_pressure, random
   * - The top's structures need about 10,000 flops against 5,700 counted, so
       its region would run at 76%.
     - high
     - Flops recounted, top region enlarged to stay under 65%, estimate
       corrected at the first synthesis.
     - first synthesis cell count and placed utilization (runs/)
   * - At 0.092 um2 a logic cell the bank is wider than its 125 um slot.
     - medium
     - Bank outline from the synthesized area. Top coordinates derived from it.
     - floorplan check in CI
   * - About 300 L2 pins on a 20 um east strip leave 0.067 um a pin.
     - medium
     - East strip 30 um wide, L2 pins on M5 and M7.
     - floorplan check in CI
   * - One wire budget for every route, though bank 3 is 202 um and the L2
       route 300 um from the top logic.
     - low
     - A budget for each route. The L2 route is registered at both ends.
     - flat timing report per route
   * - Six lines into one set of one bank in consecutive cycles (pitch 1024
       cells). The fifth update's victim is still in B4, and a waiting
       allocation has nowhere to hold the next update.
     - high
     - Allocate at once. Victim capture and background read-out wait for
       pending writes. An old line's write is never forwarded into the new
       line's merge.
     - evict_pressure
   * - A min-mip map reused as mip-used at one address after a flush hits the
       old line, which is later evicted as min. L2 gets 0x00 instead of 0x08.
     - high
     - The flush sweep clears valid bits, and a hit requires the op to match.
     - flush
   * - Ten credits cannot all be home with six eviction entries, so a flush
       that waits for credits hangs.
     - high
     - Six credits under the credit rule. The flush waits for empty tables and
       crossbar registers, not credits, and the bank orders it behind received
       updates.
     - flush, evict_pressure
   * - ``req_flush_done`` pulses while the last half-line is in the queue read
       register.
     - high
     - Count half-lines read from the queue and not yet taken by L2. The count
       must be zero.
     - flush (L2 held not ready)
   * - Reset in mid-wave. The remaining beats run with another wave's
       descriptor.
     - high
     - After reset, wave beats are dropped until a beat 0. Configuration
       packets are still processed.
     - reset
   * - A one-cycle reset pulse in traffic. If ``req_ready`` were the ready
       flop gated by the pin alone, it would rise again in the cycle after
       the pulse, while the reset stages still clear the logic behind the
       port, and the beats taken then would be lost.
     - high
     - None needed: ``req_ready`` is the ready flop ANDed with the pin and
       with both reset stages, and the ready flop rises only after the banks
       report ``ctl_ready`` after their tag sweep. Two probes of the reset run
       on altered copies of the RTL, one without the stage terms and one
       without the pin, failed it ("req_ready high in cycle 1 after reset"
       and "req_ready is not low while rst_n is low").
     - reset (one-cycle pulse in traffic)
   * - Two eviction entries wait for one row (protocol model, bank pipeline).
       With three ways or fewer, a way becomes the oldest again within three
       updates, so a new victim of that way is allocated while the previous
       victim still waits for the same row, and a capture can reach the wrong
       entry.
     - medium
     - The RTL marks the allocating update for the entry that it takes and a
       later update only while its word is unwritten. A model of that rule
       finds two waiting entries only at 2 ways, below the range of ``WAYS``,
       and with the right data even there. At 3 ways it held in a run with
       three entries and five updates, and a timing argument covers longer
       runs. At 5 ways a way cannot become the oldest again within three
       updates, so the case cannot occur there, and a run at 5 ways with two
       entries and six updates, which reaches two entries of one way, passed.
       Closed for 3 to 6 ways.
     - ``make model-rtl-rule``; ``make model`` (pipeline model, claimed-bit
       rule)
