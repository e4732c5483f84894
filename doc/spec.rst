===============================
Almond-SFW design specification
===============================

Design
======

Almond-SFW writes sampler feedback from one compute unit's texture address
unit into feedback maps held in L2. Each lane of a wave names a texel and the
level of detail it asked for. The block finds the map cell that covers the
texel, works out the mip to record, merges the lanes of a wave that fall in one
64-bit map word, and collects the results in four write-combining bank caches.
Lines leave the banks as atomic min or OR writes to L2, so the order in which
they reach L2 does not matter.

The block runs on one clock, ``clk``, at 1.0 GHz at the SS corner (0.63 V,
100 C) of the ASAP7 PDK. It has two levels. The top level, ``almond_sfw``,
holds the request path and the write-back path. The bank, ``sfw_bank``, is
hardened once and placed four times. The sign-off limits use the names below,
so you must not change them.

=====================  =======================================================================================
Item                   Name
=====================  =======================================================================================
Levels                 ``almond_sfw`` (top), ``sfw_bank`` (bank)
Bank instances         ``u_bank0`` to ``u_bank3``
Clock and reset        ``clk``, ``rst_n`` (active low, synchronous)
Modes                  ``func`` (1.0 ns), ``shift`` (10 ns, ``scan_en`` high)
Top port prefixes      ``req_`` (requests), ``l2_`` (L2 port), ``scan_``
Bank port prefixes     ``upd_`` (updates in), ``evc_`` (evictions out), ``ctl_`` (flush and status), ``scan_``
Bank parameter         ``WAYS``, planned 4, accepted 3 to 6 (16 sets, fixed)
Formats and constants  package ``sfw_pkg``
=====================  =======================================================================================

The ports, protocols and outcomes seen from outside are given in the
Almond-SFW interface specification. This document describes how the design
meets it.

Data flow
=========

A wave of 32 lanes arrives as four beats of eight lanes, one beat a cycle at
most, so the full input rate is one wave every 4 cycles. A wave names one
descriptor, which locates its feedback map. Descriptor writes and the
frame-end flush arrive as packets on the same bus.

========  ==================  =======================================================================
Stage     Unit                Work
========  ==================  =======================================================================
T0        ``sfw_ingress``     Port registers and a 2-entry skid buffer
T1        ``sfw_desc_table``  Descriptor read on beat 0 and held for beats 1 to 3, descriptor writes
T2, T3    ``sfw_decode``      Cell, bounds, address and clamped mip of each lane (two-stage multiply)
T4, T5    ``sfw_coalesce``    Compare each lane with the wave's open words (T4), merge or allocate (T5)
T6        ``sfw_xbar``        Map base added, bank picked, one update a cycle to each bank with a credit
B0 to B7  ``sfw_bank``        Read-merge-write cache
T7        ``sfw_wbq``         Four half-line assembly registers and the 64-line write-back queue
T8        ``sfw_l2_out``      L2 output register and skid buffer in the east strip
========  ==================  =======================================================================

The descriptor table is two single-port 128x64 macros (``u_desc_low`` holds
bits 63:0, ``u_desc_high`` bits 127:64). A descriptor write takes the T1 slot
in order with the waves around it. The write-back queue keeps line data in two
single-port 64x256 macros (``u_queue_low``, ``u_queue_high``) and address, op
and word enables in flops.

The SRAMs are used only through wrappers.

======================  =============================  ============  ==================  ==================  ===============
Wrapper                 Macro                          Outline (um)  Outline area (um2)  Liberty area (um2)  Count
======================  =============================  ============  ==================  ==================  ===============
``sfw_regfile_128x64``  ``fakeregfile_128x64`` (1R1W)  8.36 x 33.6   280.9               275.2               ``WAYS`` a bank
``sfw_ram_128x64``      ``fakeram7_128x64``            16.72 x 21.6  361.2               344.0               2
``sfw_ram_64x256``      ``fakeram7_64x256``            33.25 x 46.8  1,556.1             1,517.4             2
======================  =============================  ============  ==================  ==================  ===============

Synthesis reports the Liberty area. The floorplan and the area figures below
use the outline. Read data appear after the edge that samples the read. At
``WAYS`` = 5, the value set at the first synthesis (see Size), the design has
20 bank macros and 4 top macros, 24 in all.

Formats
=======

A request beat is 312 bits: eight lanes and a 16-bit header. Lane ``i`` lies
in ``req_data[37*i+36:37*i]`` as ``lane_t``.

.. table:: Lane (``lane_t``, 37 bits)

   =====  ==========  =======================================================
   Bits   Field       Meaning
   =====  ==========  =======================================================
   36     ``active``  Lane carries a sample
   35:22  ``u``       Mip-0 texel column
   21:8   ``v``       Mip-0 texel row
   7:0    ``lod``     Requested LOD, unsigned 4.4 (whole mip in ``lod[7:4]``)
   =====  ==========  =======================================================

.. table:: Header (``header_t``, ``req_data[311:296]``)

   =================  ============  ====================================================
   ``req_data`` bits  Field         Meaning
   =================  ============  ====================================================
   311:310            ``kind``      0 wave beat, 1 descriptor write, 2 flush, 3 reserved
   309:308            ``beat``      Beat number within the wave
   307:301            ``index``     Descriptor index
   300:297            ``min_lod``   Sampler minimum LOD clamp, whole mips
   296                ``reserved``  Ignored
   =================  ============  ====================================================

A descriptor write carries its entry number in ``index`` and the descriptor in
``req_data[127:0]``.

.. table:: Descriptor (``descriptor_t``, 128 bits)

   ======  =============  ===================================================
   Bits    Field          Meaning
   ======  =============  ===================================================
   36:0    ``base``       L2 word address (64-bit words) of cell 0 of the map
   51:37   ``width``      Map width in cells
   66:52   ``height``     Map height in cells
   82:67   ``pitch``      Cells per map row
   86:83   ``shift_u``    A cell spans ``2**shift_u`` texels in ``u``
   90:87   ``shift_v``    A cell spans ``2**shift_v`` texels in ``v``
   94:91   ``mip_count``  Number of mips (0 is taken as 1)
   95      ``map_type``   0 min-mip, 1 mip-used
   127:96  ``reserved``   Ignored
   ======  =============  ===================================================

Map cells are 8 bits, eight to a 64-bit word and 64 to a 64-byte line.

.. table:: Map types

   ============  =================================  =============  ==========================
   ``map_type``  Merge (op)                         Identity byte  Byte written for mip ``m``
   ============  =================================  =============  ==========================
   0, min-mip    byte-wise minimum (``OP_MIN``, 0)  0xFF           ``m``
   1, mip-used   byte-wise OR (``OP_OR``, 1)        0x00           ``1 << m``
   ============  =================================  =============  ==========================

Inside the design an update is a 37-bit word address, a 64-bit value and the
op. The bank ports split the address as follows.

==================  =============================================
Port                Fields
==================  =============================================
``upd_addr[34:0]``  tag ``[34:7]``, set ``[6:3]``, word ``[2:0]``
``evc_addr[31:0]``  tag ``[31:4]``, set ``[3:0]``
==================  =============================================

Decode
======

Decode works on each lane of a wave beat in two stages. A lane is dropped
when ``active`` is low or when it falls outside the map, so no write ever
leaves the map.

#. ``cell_x = u >> shift_u`` and ``cell_y = v >> shift_v``. The lane is
   dropped if ``cell_x >= width`` or ``cell_y >= height``.
#. ``cell = (cell_y * pitch + cell_x) mod 2**27``. The word offset within the
   map is ``cell >> 3`` (24 bits) and the byte is ``cell & 7``.
#. ``mip = min(max(lod[7:4], min_lod), max(mip_count, 1) - 1)``. A mip-used
   map also clamps ``mip`` to 7, because ``1 << mip`` must fit a byte.
#. The update value holds the mip byte of the map type at ``byte`` and the
   identity byte in the other seven.

T6 forms the word address ``base + offset`` modulo ``2**37``. The line
address is the word address shifted right by 3 (34 bits) and the word within
the line is its low 3 bits.

Coalescer
=========

T4 compares each of the beat's 8 lanes with the open entries of the wave's
table, with the beat's other lanes, and with the previous beat's lanes that T5
is still allocating. T5 then merges each lane into its matching entry or
allocates a new one, so a word never takes two entries of one table. An entry
holds the 24-bit word offset within the map and the 64-bit merged value. The
wave's base and op travel with the table.

Two tables of 16 entries alternate. One fills with the current wave while T6
drains the other, up to one entry a cycle for each bank. A wave of at most 16
distinct words spread four to a bank drains in 4 cycles, which keeps up with
the input.

A wave with more than 16 distinct words fills its table, which then closes
early. The wave continues in the other table once that has drained, and the
input stalls meanwhile. A word can then appear in both tables and reach its
bank twice. That is harmless, because the merge is commutative and
idempotent. Separate waves are not merged.

Bank selection
==============

Lines are spread over the banks by a hash of the 34-bit line address.

=====  ==================================================================
Field  Bits
=====  ==================================================================
Bank   ``line[1:0] ^ line[3:2] ^ line[5:4]`` (``bank_of`` in ``sfw_pkg``)
Set    ``line[5:2]``
Tag    ``line[33:6]``
=====  ==================================================================

The hash is needed because map rows start at power-of-two line strides. With
the bank taken from ``line[1:0]`` alone, a pitch of 256 cells (4 lines) gives
every row of a footprint the same bank, and a 2 by 8 word footprint sends all
16 updates to one bank (one wave in 16 cycles). The hash folds the row bits
into the bank number, so the same footprint spreads four updates to each bank.

The banks keep only tag and set. The top recovers the rest of the line
address from the bank number as ``line[1:0] = bank ^ set[1:0] ^ set[3:2]``.

Note that a pitch that is a multiple of 4,096 cells (64 lines) leaves
``line[5:0]`` the same for every row, so a tall footprint falls into one bank
and one set. Such pitches should be avoided when maps are allocated.

Bank cache
==========

Each bank is a ``WAYS``-way, 16-set write-combining cache of 64-byte lines.
Tags, valid bits, a merge-op bit and 8 written bits a line are flops, as is
the LRU state of each set. Data is held in one ``fakeregfile_128x64`` a way
(``g_way[i].u_data``), addressed by ``{set, word}``.

An update is on the bank pins in cycle 0, and edge ``n`` is the rising edge
that ends cycle ``n - 1``.

====  ======  ====================================================================
Edge  Stage   Work
====  ======  ====================================================================
1     B0      Port register
2     B1      Tag compare (one-hot hit), LRU and written bit, allocation on a miss
3     B2      Macro read sampled (one-hot read enable), collision check
4     B3      Read data registered, one-hot AND-OR over the ways
5     B4      Merge into the write register
6     B5      Macro write sampled
6, 7  B6, B7  History registers hold the write's address and data for two cycles
====  ======  ====================================================================

An update is written 6 edges after it is at the bank pins, within the limit of
7 that sizes the credits. No update ever waits after the port register.

Hit and allocation
------------------

A way hits when it is valid, its tag matches and its op matches the update's
op. A line with the same tag and the other op is a different line, so a map
reused with another type does not merge into an old line. Because a miss always
allocates, at most one way can hit and the hit vector is one-hot.

The LRU state is an age matrix. For each pair of ways one bit records which
is older, ``WAYS * (WAYS - 1) / 2`` bits a set (6 at 4 ways), so any way count
works. A hit or allocation makes its way the newest. The victim is the way
older than all the others. The tag sweep after reset orders each set by way
number, with way 0 oldest.

A miss allocates the victim way at once without a fill. The tag and op are
written and the valid bit set, the written bits are cleared and the
allocating word's bit is set, and the way becomes the newest. The next
update's compare is one cycle later, so it already sees the new tag.

Merge and forwarding
--------------------

The merge takes an old word and combines it byte-wise with the update (min or
OR). The old word is chosen from the written bit that B1 saw for the update's
line before setting it.

* Written bit clear: the identity value.
* Written bit set: the newest colliding write among the write register, B6
  and B7, else the macro data.

A later update ``k`` cycles behind reads at edge ``3 + k``, while the earlier
update writes at edge 6. The two collide for ``k`` up to 3.

==============  ===============  ======================
Distance ``k``  Later read edge  Source of the old word
==============  ===============  ======================
1               4                write register
2               5                B6
3               6 (same edge)    B7
4               7                macro data
==============  ===============  ======================

At ``k`` = 3 the macro reads and writes one row on one edge. The behavioural
model returns the old data then, but the merge takes B7 instead, so the result
does not depend on the macro's behaviour. Only the loop from the write register
through the merge back into the write register must close in one cycle, so
back-to-back updates to one word never stall.

A write of an evicted line is never forwarded into the merge of the line that
replaced it, because the new line's written bit stays clear until its
first write.

Evictions
---------

A miss whose victim is valid and has a written word moves the victim's tag,
set, way, op and written bits into a free eviction entry at B1. The entry
also collects the line's data. A clean victim takes no entry.

The victim's words reach the entry in two ways.

* Capture. When an update to the new line is at B1 and an entry still waits
  for the row ``{way, set, word}`` it will write, the update is marked to
  capture. At B4 it stores the row's old value (the newest colliding write,
  else the macro data) into the entry. The first capture wins. At most one
  entry waits for any row.
* Background read-out. The entry reads its remaining written words through
  its way's read port on cycles when no update reads that way. It starts only
  after the victim line's last write in flight has been committed. A read
  result does not overwrite a captured word.

Words leave on ``evc_*`` one a cycle, word 0 to word 7, while ``evc_ready`` is
high. An unwritten word carries the identity value. In the frozen design
``evc_word_en`` is tied high. The written bit of each word is still kept in the
eviction output register, where it selects identity or data, and spare cells
sit near the eviction port (see ECO).

Credits
-------

The bank keeps back-pressure out of its pipeline with credits. It counts as
outstanding each credit that it has returned and whose update has not yet
passed B1. It returns a credit in a cycle only while the outstanding count is
below 6 (``BANK_CREDITS``) and below the number of free eviction entries,
where an entry taken by the update now in B1 counts as not free. An update
that arrives is therefore sure of an eviction entry if it misses. After reset
the top holds no credits and the bank returns them once the tag sweep is done.

The credit loop is 5 cycles long.

=====  =====================================================
Cycle  Credit or update
=====  =====================================================
0      Bank credit register drives ``upd_credit``
1      Top credit counter holds it, crossbar picks an update
2      Crossbar register drives ``upd_*``
3      B0
4      B1, after which the bank can return the credit again
=====  =====================================================

Five credits therefore keep one update a cycle in a bank. The bank has 6
credits and 6 eviction entries, so one victim being read out still leaves 5
free entries and the bank runs at full rate. Each further victim in progress
takes one update in five away until it leaves.

An eviction port moves one line in 8 cycles, and four banks together fill the
L2 port's one half-line a cycle. A workload that misses on written lines
faster than that is held back by withheld credits, which reach the input as a
low ``req_ready``.

Write-back path
===============

Each bank's eviction words go to that bank's half-line assembly register.
Words 0 to 3 form the low half and words 4 to 7 the high half. A complete half
is written into ``u_queue_low`` or ``u_queue_high`` in the line's queue slot.
A line takes its slot with its low half and frees it when its high half is
read. The assembly register holds ``evc_ready`` low while its half waits for
the queue.

Each queue macro is single-port. When a read and a write want one macro in the
same cycle, the read goes first, because reads of a line alternate between
the two macros and a write then waits at most one cycle. When two banks
complete a half in the same cycle, the writes take turns in round-robin order.

The queue reads one half-line a cycle while the L2 path has room. It takes
the lines in slot order, low half first, each half once it has been written.
The read register drives a full-cycle route to the east strip, where
``sfw_l2_out`` registers the half-line again and keeps a skid buffer. Each L2
write carries its address, half, op and word enables, so no write depends
on another.

Flush
=====

A flush packet travels in order through T1 to T6. T6 waits until both
coalescer tables and the crossbar registers are empty, so that all earlier
updates have left on ``upd_*``, and then pulses ``ctl_flush`` to all four banks
in one cycle. It does not wait for credits. The input is stalled from the
flush packet until ``req_flush_done``, so no update follows.

A bank orders the flush behind all updates it has received. It starts its
flush sweep only when B0 to B5 hold no update. The sweep visits sets 0 to 15.
Each valid line with a written word takes an eviction entry, and the sweep
waits while none is free. The sweep clears the valid and written bits of all
lines, so no line survives with its old op. The bank pulses ``ctl_flush_done``
once the sweep has passed set 15 and the eviction entries and the eviction
output register are empty.

The top records each bank's ``ctl_flush_done``. It pulses ``req_flush_done``
for one cycle when all four have been seen and the assembly registers and the
queue are empty and no half-line is in flight to L2. The last condition is a
count of half-lines read from the queue and not yet accepted by L2, which
covers the queue read register, the route, the L2 output register and the skid
buffer.

Reset
=====

Reset is synchronous because ASAP7 scan flops have no asynchronous reset. The
top registers ``rst_n`` once (``reset_stage1_n``) and sends that register to
each bank's ``rst_n`` pin and to a second top register. Each level then has
a second register, and the control logic of both levels is reset from
it. Both levels therefore enter and leave reset on the same edge, two edges
after the pin, and a one-cycle low pulse resets everything.

``req_ready`` is the AND of the ready register, ``rst_n`` and both reset
stages. It is the only combinational path from an input to an output, and it
makes sure that no beat is taken on an edge at which the logic is in reset.

Reset clears the control state and discards all beats, updates, eviction
entries and queued lines in flight. It keeps the descriptor table, whose
macros hold their data. After reset the ingress discards wave beats until it
sees a beat with beat number 0, so the rest of a wave cut by reset cannot run
with another wave's descriptor. Descriptor writes and flushes are processed as
usual meanwhile.

Each bank then runs the tag sweep. It clears the valid and written bits of one
set a cycle for 16 cycles and orders the set's ages. Tags, data, written bits
and ages have no reset input, and the sweep takes its place. ``ctl_ready`` is low during reset and the
sweep, the bank returns no credits until it rises, and ``req_ready`` stays low
until all banks report ``ctl_ready``.

Scan
====

Every flop is a scan flop on a chain of at most 600 flops. Scan is inserted
after the floorplan. In the RTL the ``scan_out`` ports are tied low and
``scan_in`` is unread, except that the top wires the bank chains through.

==================  =======  ================  =================================================================
Level               Chains   Capacity (flops)  Ports
==================  =======  ================  =================================================================
``sfw_bank``        14       8,400             ``scan_in[13:0]``, ``scan_out[13:0]``
``almond_sfw`` own  24       14,400            ``scan_in[23:0]``, ``scan_out[23:0]``
``u_bank<b>``       14 each                    ``scan_in[24+14*b+13:24+14*b]`` and the same bits of ``scan_out``
==================  =======  ================  =================================================================

The top's ports carry 80 chains in all (``SCAN_CHAINS``) and ``scan_en``.
Clock gates are ``ICGx1`` with the test enable on ``scan_en``. The chain
counts follow the first synthesis at ``WAYS`` = 5 (see Size): 7,505 flops in
a bank and 12,197 in the top's own logic, so each chain holds about 540 and
510 flops, within the 600 limit with room for small changes.

Clocking
========

There is one clock and no asynchronous domain. Each level has one clock tree.
The bank's tree is built from its ``clk`` pin. The top balances its tree to
the bank's pin-to-register latency, taken from the bank's timing view, so the
registers on both sides of a bank boundary see the clock at the same mean
time. The macros' clock pins are hung on the register tree.

============================  ==========================================================
Setting                       Value
============================  ==========================================================
``func``                      1.0 ns, ``scan_en`` held low
``shift``                     10 ns (100 MHz scan shift), ``scan_en`` held high
Uncertainty                   30 ps setup, 10 ps hold, at all corners and in both modes
On-chip variation             5% on cells and nets
Bank pin-to-register latency  to be measured after the bank's clock tree
============================  ==========================================================

The macros come with a typical timing view only. Their delays take a 10%
derate in place of 5%, and figures through a macro are estimates.

Partition budgets
=================

Both sides register at each bank boundary. Bank inputs must arrive by 50% of
the period and bank outputs are required by 50%, both counted from the mean
clock arrival at the registers. The same rule holds in ``shift`` mode against
its 10 ns period.

=====================================  ==========  =====================================
Top ports                              External    Budget inside
=====================================  ==========  =====================================
``req_valid``, ``req_data``            400 ps in   570 ps to the first register
``rst_n``, ``scan_en``, ``scan_in``    400 ps in   570 ps to the first register
``req_ready``, ``req_flush_done``      450 ps out  520 ps from the clock
``scan_out``                           450 ps out  520 ps from the clock
``l2_ready``                           500 ps in   470 ps to the east strip register
other ``l2_*``                         550 ps out  420 ps from the east strip register
=====================================  ==========  =====================================

The path from ``rst_n`` to ``req_ready`` has 1000 - 400 - 450 - 30 = 120 ps.
That leaves room for one AND gate and the port buffers, so the gate is placed
beside the request pins.

Each route at the top has a separate wire budget. Lengths are taken from the
floorplan estimate below.

============================================  ============  ============
Route                                         Length        Budget
============================================  ============  ============
Crossbar to banks 0 and 2, and back           under 80 um   half a cycle
Crossbar to bank 1 across bank 0, and back    about 150 um  half a cycle
Crossbar to bank 3 under the notch, and back  about 220 um  half a cycle
Queue read register to east strip             about 300 um  one cycle
East strip to the L2 pins                     under 20 um   420 ps
============================================  ============  ============

Flat timing across both levels, with the parasitics of all four banks, is
checked by a script of the project and reported per route.

Floorplan
=========

Bank
----

The bank is a 2:1 rectangle at 54% utilization, routed on M1 to M5. All signal
pins lie on M5 along the south long edge (at R0), in its west half. The four
data macros sit as facing pairs along the far (north) long edge. The left
macro of a pair is mirrored, so both pin edges face the read-merge-write logic
between them.

The outline follows from the area estimate at ``WAYS`` = 4. Each flop is
counted at the scan flop's footprint (``SDFHx1``, 1.35 x 0.27 um), and the
mean logic cell is assumed to be 0.092 um2.

============================  ======  ==========  ===================
Item                          Count   Each (um2)  Area (um2)
============================  ======  ==========  ===================
Logic cells                   15,500  0.092       1,426
Flops                         6,500   0.365       2,369
Data macros                   4       280.9       1,124
Total                                             4,919
Core at 54%                                       9,109
Outline ``W`` x ``H`` at 2:1                      about 135 x 67.5 um
============================  ======  ==========  ===================

The floorplan script sets the outline from the synthesized area, to be
measured at the first synthesis. The bank has 235 signal pins. Over the 67 um
west half of the south edge that is 0.29 um a pin, six M5 tracks.

Top
---

The top is an L. The texture L1 data array owns the notch to the northeast,
and no pin faces it. Two banks sit along each leg. Banks 0 and 1 are placed at
R0 with their pins facing south. Banks 2 and 3 are placed at MX, so their pins
face the channel under the notch. Channels between blocks are at most 12 um
wide.

The floorplan script derives all coordinates from the bank outline ``W`` x
``H``. The values below are for the estimate of 135 x 67.5 um.

==========================================  =============================  ==================
Region                                      x (um)                         y (um)
==========================================  =============================  ==================
Top logic                                   0 to W+2 (0 to 137)            0 to 100
``u_bank0`` (R0)                            1 to W+1 (1 to 136)            100 to 167.5
Channel, bank 1 pins                        0 to W+2 (0 to 137)            167.5 to 179.5
``u_bank1`` (R0)                            1 to W+1 (1 to 136)            179.5 to 247
``u_bank2`` (MX)                            W+4 to 2W+4 (139 to 274)       0 to H (0 to 67.5)
Channel between banks 2 and 3               2W+4 to 2W+16 (274 to 286)     0 to 67.5
``u_bank3`` (MX)                            2W+16 to 3W+16 (286 to 421)    0 to 67.5
Channel under the notch, bank 2 and 3 pins  W+2 to 3W+46 (137 to 451)      67.5 to 79.5
East strip                                  3W+16 to 3W+46 (421 to 451)    0 to 79.5
==========================================  =============================  ==================

The top logic holds the ingress, the descriptor macros, decode, the
coalescer, the crossbar and the write-back queue. The east strip holds the L2
output registers, the skid buffer and the port buffers.

The outline's bounding box is 451 x 247 um and the L covers about
59,000 um2. The notch spans x 137 to 451 and y 79.5 to 247.

The top logic region is 137 x 100 um. Its cells are estimated at 10,000 flops
(3,645 um2) and 10,000 other cells (920 um2), and its macros take 3,835 um2.
That fills 46% of the region's free area, against a ceiling of 65%, so the
top's count can grow by about 40% after its first synthesis before the region
must grow. The descriptor macros sit near the ingress and the queue macros
near the region's east edge, where the L2 route starts.

Requests, clock, reset and scan enter on the west edge of the top logic. They
are 454 pins on 100 um, 0.22 um a pin on M4 and M6. The L2 port leaves on the
south edge of the east strip. Its 298 signal pins are split between M5 and M7,
which gives 0.2 um a pin on each layer, about four M5 tracks and three M7
tracks. The top routes signals up to M7. Bank 1's buses cross bank 0, and bank
3's buses and the L2 route cross banks 2 and 3 on M6 and M7.

Four update and four eviction buses of about 103 bits each, and the 256-bit
L2 route, meet in the corner beside the notch. If the congestion map shows that
the corner cannot carry them, the write-back queue moves to an enlarged east
strip and the run record gives the reason.

Power
=====

The bank grid has M1 and M2 rails and M4 and M5 straps. The M5 straps land on
the macros' M4 power pins, and the bank's power pins are on M5. The top grid
has rails and M5 and M6 straps in the top logic and the east strip, the main
mesh on M8 and M9, and stacked vias down to the banks' M5 pins. The chip grid
feeds each rail's M9 straps every 40 um, and those points are the top's power
sources.

Static IR drop is limited to 3% a rail, 18.9 mV at 0.63 V. The bank takes 1%
(6.3 mV) and the top 2% (12.6 mV). The two shares add because a bank cell sees
the top's drop from the sources to the bank's M5 pins plus the bank's drop
from those pins to the cell.

.. table:: Macro power for analysis

   ======================  =========  =====  ==========
   Macro                   Each (mW)  Count  Total (mW)
   ======================  =========  =====  ==========
   ``fakeregfile_128x64``  3          16     48
   ``fakeram7_128x64``     2          2      4
   ``fakeram7_64x256``     5          2      10
   ======================  =========  =====  ==========

Cell power comes from the sustained workload's activity and is to be measured
after placement.

Size
====

==================  ================  ================  ============  ==================  ==================
Level               Cells (estimate)  Flops (estimate)  Cell ceiling  Cells measured      SLVT measured
==================  ================  ================  ============  ==================  ==================
``sfw_bank``        22,000            6,500             44,000        at first synthesis  at first synthesis
``almond_sfw`` own  20,000            10,000            40,000        at first synthesis  at first synthesis
==================  ================  ================  ============  ==================  ==================

The unique cells come to about 42,000 and the placed design to about 108,000.
The top's flop estimate comes from its structures: coalescer tables 3,300,
ingress 940, assembly registers 1,020, queue metadata 2,750, crossbar and L2
output 1,000, lane pipeline 1,000. The logic around them may take the top
above 20,000 cells. Its estimate is corrected to what its function needs at
the first synthesis, never padded or cut.

``WAYS`` moves the bank's size the most. At the first synthesis it is set
within 3 to 6 to bring the bank nearest 22,000 cells, and the macro count
(``4 * WAYS + 4``) follows. Capacity follows ``WAYS`` but the rate does not.

=========  ==============  =====  ===========  =======
``WAYS``   Bank cells      Flops  Clock gates  Macros
=========  ==============  =====  ===========  =======
3          17,618          6,153  315          3
4          20,067          6,821  347          4
5          22,273          7,505  379          5
=========  ==============  =====  ===========  =======

The counts come from the first synthesis of the bank at each way count, at
the SS corner with registers kept (runs/ holds the record). ``WAYS`` = 5 lands
nearest 22,000 cells, so the bank has five data macros and the design 24
macros in all. The top's own logic synthesized to about 60,000 cells and
12,200 flops, three times its first estimate: the coalescer's compare and
merge of 8 lanes against 16 open words takes about half of it, and every flop
of the kit has only an inverted output, so most flops bring an inverter.
SLVT cells are at most 28% of each level's cells. The cell ceilings are the
sign-off limits, twice the estimates.

ECO
===

After sign-off the L2 side needs to see which words of a line were written.
The ECO drives ``evc_word_en`` from each word's written bit instead of tying it
high, so unwritten words never reach L2. The written bit is already held in
the eviction output register and spare cells sit near the eviction port, so
the change is a small rewiring on the routed bank database. It changes the one
bank master, so all four instances take it. The bank's outline, pins and macro
placement stay as they are.

The top already carries ``evc_word_en`` through the assembly registers and the
queue to ``l2_word_en``, so its logic does not change. It is re-timed and
re-assembled with the changed bank. The frozen design's RTL and scripts stay
as they are, and the RTL change is kept as a patch applied to a copy.
