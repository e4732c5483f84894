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
Modes                  ``func`` (1.0 ns), ``shift`` (10 ns, ``scan_en`` and ``rst_n`` high)
Top port prefixes      ``req_`` (requests), ``l2_`` (L2 port), ``scan_``
Bank port prefixes     ``upd_`` (updates in), ``evc_`` (evictions out), ``ctl_`` (flush and status), ``scan_``
Bank parameter         ``WAYS``, 5 as built, accepted 3 to 6 (16 sets, fixed)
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

========  ==================  =============================================================================================
Stage     Unit                Work
========  ==================  =============================================================================================
T0        ``sfw_ingress``     Port registers and a 2-entry skid buffer
T1        ``sfw_desc_table``  Descriptor read on beat 0 and held for beats 1 to 3, descriptor writes
T2, T3    ``sfw_decode``      Cell, bounds, word offset and clamped mip of each lane (two-stage multiply)
T4, T5    ``sfw_coalesce``    Compare each lane with the wave's open words and pick its bank (T4), merge or allocate (T5)
T6        ``sfw_xbar``        Map base added, one update a cycle to each bank with a credit
B0 to B7  ``sfw_bank``        Read-merge-write cache
T7        ``sfw_wbq``         Four half-line assembly registers and the 64-line write-back queue
T8        ``sfw_l2_out``      Read register, then L2 output register and skid buffer in the east strip
========  ==================  =============================================================================================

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
table, with the beat's other lanes, and with the previous beat's new words
that T5 is still allocating. A beat 0 starts a new wave and matches only its
own lanes. T4 also picks the bank of each lane from the low 9 bits of the map
base plus the word offset, whose bits 8:3 are ``line[5:0]``. T5 then merges
each lane into its matching entry or allocates a new one, so a word never
takes two entries of one table. An entry holds the 24-bit word offset within
the map, the bank and the 64-bit merged value. The wave's base and op travel
with the table, which also counts its words for each bank.

There are two tables of 16 entries. T5 writes the fill table, and T6 drains
the drain table, up to one entry a cycle for each bank. The fill table closes
after beat 3 of its wave, at a flush, when a beat 0 finds it still holding
words, or when it overflows. A closed table is copied whole into the drain
table once the drain table is empty, or on the edge at which its last entries
leave, and the fill table then starts empty. That last case is told from the
bank counts and the credits, so the crossbar's pick stays off the stall path.
A wave of at most 16 distinct words spread four to a bank drains in 4 cycles,
which keeps up with the input.

A beat that brings more new words than the fill table has room for
overflows it. The beat's lanes that hit words already in the table are merged
into it, the table closes, and the beat's new words wait in T5 until the copy
has emptied the fill table. The input stalls meanwhile. Later beats of the
wave are compared only with the new table, so a word can appear in both tables
and reach its bank twice. That is harmless, because the merge is commutative
and idempotent. Separate waves are not merged.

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
is older, ``WAYS * (WAYS - 1) / 2`` bits a set (10 at 5 ways), so any way count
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
  entry waits for any row. The allocating update captures for the entry
  that it takes. An update of the new line that reads nothing of its own
  reads a waiting word of the victim instead, since the new line needs no
  old data and sits in the victim's set and way: the allocating update,
  where the victim did not write its word and no older entry waits for that
  row, takes the victim's lowest written word, and a later update that
  writes an unwritten word and overwrites nothing that waits takes the
  entry's lowest word that is neither read nor being captured. Each update
  of the new line thus takes one word off the read-out, and a victim needs
  the read port only for the words that they leave.
* Background read-out. The entry reads its remaining written words through
  its way's read port on cycles when no update reads that way, lowest entry
  and lowest word first. An update reads the macro only to merge into a
  written word or to capture, and a word marked for capture is never read
  out. The first read is sampled at the fourth edge after
  allocation at the earliest. The victim line's last write in flight commits
  by the third, because the victim is never the way that the previous update
  touched, so there is one cycle of margin. A read result does not overwrite a
  captured word.

Entries leave in the order in which they were taken, first in, first out.
The head entry sends word 0 to word 7 on ``evc_*``, one a cycle while
``evc_ready`` is high, and each word waits only until it has been captured or
read. An unwritten word carries the identity value. In the frozen design
``evc_word_en`` is tied high. The written bit of each word is still kept in the
eviction output register, where it selects identity or data, and spare cells
sit near the eviction port (see ECO).

The update that allocates is marked for the entry that it takes, and any
other update only while its own word is unwritten. With few ways a way can
become the oldest again soon after its line was allocated, so a new victim
of that way can be taken while an older entry still waits for the same row.
The Protocol model check (The RTL's capture rule) shows that a later update
then finds two waiting entries only at 2 ways, below the range of ``WAYS``,
because from 3 ways up the older entry's capture lands before the row can be
written by the next line. Even at 2 ways both entries end with the right
word.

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

Each way's read port serves one read a cycle, for the updates that merge into
written words of that way and for the victim words that the new line's
updates leave. Traffic whose updates read the victim's way in every cycle,
while the new line gets fewer updates than its victim wrote words, asks more
of that port than it serves, and is held back in the same way as below.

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
read. While a complete half waits for its queue write, the first word of the
next half goes to a spill register beside the assembly register, so the bank
can keep sending. ``evc_ready`` falls only while a half waits and the spill
register is full.

Each queue macro is single-port, and reads go first. The queue predicts the
next cycle's read and grants the queue writes for that cycle a cycle ahead,
at most one a macro and none for the macro that the read will use. Reads of
a line alternate between the two macros, so a write waits at most one cycle
for a read. Banks whose halves want the same macro take turns in round-robin
order, and a low half is granted only while a slot is free.

The queue reads one half-line a cycle while the L2 path has room. It takes
the lines in slot order, low half first, each half once it has been written.
The half-line goes to a read register beside the queue, which drives a
full-cycle route to the east strip. There ``sfw_l2_out`` registers it again
in the output register, backed by a 2-entry skid buffer. At most 4
half-lines are on their way from the queue read to L2's acceptance, as many
as the read register, the output register and the skid buffer hold. The
count sees an acceptance a cycle late, and 4 still keep one half-line a cycle
moving. Each L2 write carries its address, half, op and word enables, so no
write depends on another.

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
and ages have no reset input, and the sweep takes its place. ``ctl_ready`` is
low during reset and the sweep, the bank returns no credits until it rises,
and ``req_ready`` stays low until all banks report ``ctl_ready``.

Scan
====

Every flop is a scan flop on a chain of at most 600 flops. The layout flow
swaps each flop for its scan twin after the floorplan and stitches the chains
after the first global placement, in placement order. In the RTL the
``scan_out`` ports are tied low and ``scan_in`` is unread, except that the top
wires the bank chains through.

==================  =======  ================  =============  ===============  =================================================================
Level               Chains   Capacity (flops)  Longest chain  Run              Ports
==================  =======  ================  =============  ===============  =================================================================
``sfw_bank``        14       8,400             537            bank-place-3     ``scan_in[13:0]``, ``scan_out[13:0]``
``almond_sfw`` own  24       14,400            509            top-place-9      ``scan_in[23:0]``, ``scan_out[23:0]``
``u_bank<b>``       14 each                                                    ``scan_in[24+14*b+13:24+14*b]`` and the same bits of ``scan_out``
==================  =======  ================  =============  ===============  =================================================================

The top's ports carry 80 chains in all (``SCAN_CHAINS``) and ``scan_en``.
Clock gates are ``ICGx1`` with the test enable on ``scan_en``. Synthesis
infers them only for enables of 16 bits or more (bank-synth-2). The chain
counts follow the synthesized flops at ``WAYS`` = 5, 7,505 in a bank
(bank-synth-3) and 12,204 in the top's own logic (top-synth-2).

Clocking
========

There is one clock and no asynchronous domain. Each level has one clock tree.
The bank's tree is built from its ``clk`` pin. The top balances its tree to
the bank's pin-to-register latency, taken from the bank's timing view, so the
registers on both sides of a bank boundary see the clock at the same mean
time. The macros' clock pins are hung on the register tree. In the bank they
are taken off the clock net before the tree is built, and each macro is then
clocked from a copy of its nearest leaf buffer in the tree's ungated part, so
that no macro waits on an unrelated clock enable (bank-cts-1).

The top's port budgets count from the mean clock arrival at its registers, so
every register on a port path must be clocked within 5% of the period
(50 ps) of that mean. Two steps of the top's flow keep them there. After the
tree, the clock gate of each port register more than 35 ps late is hung one
level higher, with every other port gate on the same leaf buffer, and is
placed beside the buffer that it drives. After global routing, while the
latest or the earliest port register lies more than 28 ps from the mean,
the clock buffers and gates on its clock path are tried one size larger
(late) or smaller (early), one at a time, and the trial that brings that
register nearest the mean is kept if the other side stays within its
distance. That step is judged on the global routes,
whose estimate of these distances stayed within 15 ps of the sign-off
extraction, where the tree stage's estimate was up to 39 ps off
(``runs/top-route-17.rst``).

============================  ================================================================
Setting                       Value
============================  ================================================================
``func``                      1.0 ns, ``scan_en`` held low
``shift``                     10 ns (100 MHz scan shift), ``scan_en`` high, ``rst_n`` high
Uncertainty                   30 ps setup, 10 ps hold, at all corners and in both modes
On-chip variation             5% on cells and nets
Bank clock latency            294.1 ps mean at SS, port skew 19.1 ps (bank-signoff-17)
Top clock latency             594.7 ps mean at SS, register skew 63.8 ps (top-signoff-18)
============================  ================================================================

The top reads the timing views that the bank flow writes from the routed bank,
one corner a session. The macros come with a typical timing view only. Their
delays take a 10% derate in place of 5%, and figures through a macro are
estimates.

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
beside the request pins. At placement it kept +28.1 ps (top-place-9).

In the ``shift`` mode, half-period budgets on both sides leave that
feed-through no time at all, and it was the only miss of top-place-9 in that
mode (-121.9 ps). The shift constraints therefore hold ``rst_n`` high by case
analysis. A shift needs nothing from reset, and the tester keeps ``rst_n``
high while it shifts.

In the ``func`` mode, setup is not checked from ``scan_in`` or to
``scan_out``, because no flop takes its scan input while ``scan_en`` is low.
The layout's own constraints time ``scan_en``, ``scan_in`` and ``scan_out`` at
ten cycles with the hold check kept, because their routes cross the die. At
the functional period, the tree to 12,204 scan enables came out 390 ps late
(top-place-2).

Each route at the top has a separate wire budget. The distances below are
taken from the placed floorplan of top-place-9, from the edge of the top logic
region to each bank's pin band. Routed lengths are not measured yet.

============================================  =====================================  ============
Route                                         Distance in the floorplan              Budget
============================================  =====================================  ============
Crossbar to bank 0, and back                  pins on the region's north edge        half a cycle
Crossbar to bank 1 across bank 0, and back    90.2 um north                          half a cycle
Crossbar to bank 2, and back                  pins 2.0 to 76.2 um east               half a cycle
Crossbar to bank 3 under the notch, and back  pins 168.1 to 242.3 um east            half a cycle
Queue read register to east strip             about 360 to 380 um east               one cycle
East strip to the L2 pins                     10.8 um of port rows                   420 ps
============================================  =====================================  ============

Flat timing across both levels, with the parasitics of all four banks, is
reported per bank and direction by ``make flat-timing`` (Project's own
checks). On top-route-12 the tightest crossing at SS was an output of
``u_bank0`` with 71.6 ps of setup to spare.

Floorplan
=========

Bank
----

The bank is a 2:1 rectangle of 160.92 x 81.54 um. Signals are routed on M2 to
M5, and the bank's abstract blocks M1 to M5 over the whole outline, so the top
crosses a bank on M6 and M7 only. All 239 signal pins lie on M5 along the
south long edge (at R0), in its west half. The five data macros stand flush
with the north edge of the core as two facing pairs and a single macro with
its own channel. In each pair the west macro is mirrored, so both pin edges
face the read-merge-write logic in the 20 um channel between them.

.. figure:: images/sfw_bank.png
   :width: 100%

   The routed bank signed off in bank-signoff-17, drawn from the final DEF. North is up,
   and the pins are along the west half of the south edge.

The floorplan script sizes the outline from the synthesized netlist so that
the routed bank lands at 54%. Each flop is counted at its scan twin's
footprint. Placement is assumed to add 3.5% of the cell area in port and
repair buffers (bank-place-1), and the clock tree and hold repair, mostly on
scan paths, another 11% of the placed cell area (bank-signoff-3: 4,802 um2 of
cells placed, 5,312 um2 routed).

==========================================  ==========
Item                                        Area (um2)
==========================================  ==========
Logic cells and flops                       4,601.3
Placement growth, 3.5%                      161.0
Tree and hold repair, 11% of that           523.9
Tap cells                                   71.6
Data macros, 5 x 280.9                      1,404.5
Total                                       6,762.3
Core at 54%                                 12,522.8
==========================================  ==========

The core takes the 2:1 shape with its height rounded up to whole rows
(0.27 um) and its width to whole sites, which gives 158.76 x 79.38 um
(12,602.4 um2, 53.7% planned when routed, 49.5% at placement). A margin of
1.08 um on each side makes the die 160.92 x 81.54 um. The routed bank, spare
cells included, uses 53.9% (bank-signoff-17).

The macro script centres the row of macros across the core and places them
as follows (lower left corners).

=================  ===========  =======  ======  =========
Macro              Orientation  x (um)   y (um)  Pins face
=================  ===========  =======  ======  =========
``g_way[0]``       MY           29.160   46.560  east
``g_way[1]``       R0           57.564   46.560  west
``g_way[2]``       MY           66.042   46.560  east
``g_way[3]``       R0           94.446   46.560  west
``g_way[4]``       MY           102.924  46.560  east
=================  ===========  =======  ======  =========

Macros that stand back to back are kept at least two sites apart (0.118 um as
placed). Their obstructions cover M1 to M3 whole, and a narrower sliver breaks
the metal spacing rule where no router can mend it (bank-route-1). During
routing, M5 is closed over each macro's pin strip, so the router reaches the
M4 pins from outside the macro (bank-route-2). The final report removes these
keep-outs before the DEF is written.

The pins are spread from x = 2.0 to 79.19 um, 0.32 um a pin or six and a
half M5 tracks. From west to east they run ``scan_en`` and ``scan_in``, the update
port, ``ctl_*``, ``clk`` and ``rst_n``, the eviction port and ``scan_out``, so
updates enter at the west end and evictions leave at the east end.

The sign-off of the routed bank on its present outline, grid and spare cells
(bank-signoff-17, ``SIGNOFF PASS``, by ``make signoff``) gave the figures
below. Paths through the data macros are estimates, because
the macros have a typical view only.

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
Setup WNS, ``func``, SS                     +35.0 ps
Hold WNS, ``func``, FF                      +10.7 ps
Setup and hold WNS, ``func``, TT            +172.6 ps, +20.3 ps
Cells, cell area without the macros         30,401, 5,327 um2
Wire length                                 327,636 um
IR drop, VDD and VSS (bank's share 1%)      0.69%, 0.75%
Router markers, DRC markers                 0, 0 (DRC on 36 of 153 windows)
==========================================  ==================================

The worst setup path runs from ``evc_ready`` to the eviction entries' count.
The worst hold path at every corner is a scan shift from ``scan_in[12]`` into
a data register of the eviction entries.

Top
---

The top is an L. The texture L1 data array owns the notch to the northeast,
and no pin faces it. The top logic region fills the southwest corner. Banks 0
and 1 stand above it in the west leg at R0, with their pins facing south.
Banks 2 and 3 stand east of it in the south leg at MX, so their pins face the
channel under the notch. The east strip ends the south leg.

The floorplan script (``scripts/top_floorplan.py``) derives every coordinate
from the bank outline ``W`` x ``H`` (160.92 x 81.54 um) and the synthesized
top. The die keeps 1.08 um (4 rows) around the core. Every bank's centre line
must lie on one phase of the 5.4 um pitch of the M8 supply pairs (see Power),
so the channel between banks 0 and 1 is the widest number of whole rows up to
12 um for which ``H`` plus the channel is a multiple of 5.4 um: 10.26 um. The
channel under the notch takes the same width. The west leg is ``W`` + 2 x
1.296 = 163.512 um wide. Banks start at x positions on a 0.432 um grid, common to the
sites and the M5 tracks, so the bank's pins stay on the top's tracks in both
orientations.

The top logic region spans the west leg inside the margins, 161.352 um, and is
as tall as its cells need at 55% of its free area, rounded up to a multiple of
5.4 um so that bank 0 stands on the supply pair phase of the south banks. The
synthesized cells, each flop counted at its scan twin's footprint, take
9,253.7 um2 without the east strip's 325.5 um2. The four memories take
4,845.5 um2 with their 2 um halos. The region is then 140.4 um tall, with
17,808 um2 free and 52.7% of it used, taps included. Routing brought it to
60.7% (top-route-24), under the ceiling of 65%.

In the south leg, bank 2 stands 2.16 um east of the west leg, rounded up to
the bank grid, and bank 3 stands a channel further, 12 um rounded down to the
grid (11.664 um). The east strip is as wide as the L2 pins need. Its 298 pins
take 149 on each of M5 and M7 at four M5 tracks (0.192 um) a pin, plus 1 um
at each end, 30.6 um in all. The south leg is 1.08 + ``H`` + 10.26 = 92.88 um
tall, which must not exceed the top logic region.

==========================================  ===================  ==================
Region                                      x (um)               y (um)
==========================================  ===================  ==================
Top logic                                   1.08 to 165.888      1.08 to 141.48
``u_bank0`` (R0)                            1.296 to 162.216     141.48 to 223.02
Channel, bank 1 pins                        0 to 163.512         223.02 to 233.28
``u_bank1`` (R0)                            1.296 to 162.216     233.28 to 314.82
Gap west of bank 2                          163.512 to 165.888   0 to 82.62
``u_bank2`` (MX)                            165.888 to 326.808   1.08 to 82.62
Channel between banks 2 and 3               326.808 to 338.472   0 to 82.62
``u_bank3`` (MX)                            338.472 to 499.392   1.08 to 82.62
Channel under the notch, bank 2 and 3 pins  163.512 to 531.09    82.62 to 92.88
East strip fence                            499.392 to 530.01    11.88 to 91.8
Notch                                       163.512 to 531.09    92.88 to 315.9
==========================================  ===================  ==================

The die's bounding box is 531.09 x 315.9 um, and the L covers 85,794 um2.
Every channel is 11.664 um wide or less (``make target-checks`` in the call
of top-signoff-18).

The top logic holds the ingress, the descriptor macros, decode, the
coalescer, the crossbar and the write-back queue. The two memory pairs do not
fit side by side across the region (top-floorplan-1). The descriptor pair
stands halfway up the west side, 20 um in from the edge to leave room for the
ingress, with a 12 um channel (``u_desc_high`` MY at (21.060, 60.480),
``u_desc_low`` R0 at (49.788, 60.480)). The queue pair keeps the southeast
corner, where the L2 route starts, with the read register in its 20 um
channel (``u_queue_high`` MY at (73.386, 3.120), ``u_queue_low`` R0 at
(126.630, 3.120)).

The east strip is fenced for the L2 output registers, the skid buffer and the
logic that feeds only them, 893 registers and 1,207 gates in top-place-9. The
fence stops 10.8 um short of the L2 pins, because the port buffers and their
repeaters join no group and need rows of their own there. Soft placement
blockages cover the four channels, which then take only repeaters and
legalized cells. Without them the placer filled the channels with the top's
registers, and the corner by the notch overflowed (top-place-7, top-place-8).

Requests, clock, reset and scan enter on the west edge of the top logic. Its
478 pins run from y = 2.08 to 139.40 um, alternating M4 and M6, 0.575 um apart
on each layer (12.0 M4 tracks, 9.0 M6 tracks). The chains of banks 2 and 3
sit at the south end and those of banks 0 and 1 at the north end. The
single-bit ports sit in the middle of the request bus, so the reset gate on
``req_ready`` stays beside ``rst_n``, ``req_valid`` and ``req_ready``. The L2
port leaves on the south edge of the east strip. Its 298 pins run from
x = 498.880 to 528.578 um, alternating M5 and M7, 0.199 um apart on each layer
(4.2 M5 tracks, 3.1 M7 tracks).

The top routes signals on M2 to M7 and keeps M8 and M9 for the power mesh.
Buses that cross a bank use M6 and M7. Bank 1's buses cross bank 0, and the
L2 route crosses banks 2 and 3. The update and eviction buses of the four
banks, about 103 bits each, and the 256-bit L2 route meet in the corner beside
the notch. With the channels kept to repeaters, the global route of
top-place-9 overflowed by 103 tracks on 94 edges, 2 tracks of them in that
corner, so the write-back queue stays in the top logic.

==========================================  ==================================
Figure (top-place-9)                        Value
==========================================  ==================================
Setup WNS and TNS, SS, ideal clocks         +25.4 ps, 0
Global route overflow                       103 tracks
Cells (own), area with the memories         72,893, 14,789 um2
SLVT share                                  6.8%
Top logic utilization                       58.0%
==========================================  ==================================

The worst placed path is the decode multiply, from ``u_decode.t2_pitch_q`` to
the T3 partial products.

The whole sign-off run of the routed top of the present flow, top-route-24
(top-signoff-18, ``SIGNOFF PASS``), gave the figures below
(``runs/top-signoff-18.rst``). The flow keeps 30 ps of hold in hand on the
data inputs (``runs/top-route-20.rst``). Paths through the memories are
estimates, because the memories have a typical view only.

==========================================  ==================================
Figure (top-signoff-18)                     Value
==========================================  ==================================
Setup WNS, ``func``, SS                     +10.9 ps (``l2_ready`` to an L2
                                            skid register)
Hold WNS, ``func``, SS and FF               +33.8 ps, +12.1 ps
Port register skew, SS (limit 50 ps)        33.4 ps
Clock latency and register skew, SS         594.7 ps, 63.8 ps
Worst slew, SS (limit 320 ps)               255.9 ps
Cells (own, placed)                         87,099
Top logic utilization (routed)              60.7%
IR drop, VDD and VSS (top's share 2%)       1.20%, 1.29%
DRC markers                                 0
==========================================  ==================================

The L2 output register and skid buffer of the east strip take no clock gate.
Behind gates they sat on subtrees that the tree builder does not balance
against the register tree, and their clock arrivals spanned 83 ps at SS
(top-signoff-17). On the balanced tree they cost 617 cells of enable
multiplexers.

Power
=====

The bank grid has M1 and M2 rails and M5 straps of 0.216 um every 5.4 um.
The rails drop to M2 straight from the M5 straps, through stacks of two
columns of cuts. M4 carries no core straps, because they would block those
stacked vias. The M5 straps cross the macros' horizontal M4 supply pins, with
vias where they meet, and they are also the bank's power pins (29 shapes for
VDD, 30 for VSS). The straps are as wide as they are for the top's sake (see
below), and 0.216 um is the next width above 0.12 um that the grid generator
accepts on M5.

At that width the grid generator joins the straps to the macros' 96 nm tall
M4 supply pins with the kit's wide power via, whose M4 landing covers the
whole pin. The macros have no layout, so that landing is the only M4 there,
and a height of 96 nm, an even multiple of M4's 24 nm minimum width, breaks
rule M4.W.3 (733 markers in the top's run, top-signoff-8). A hook after the
bank's grid therefore replaces each via with an M4 landing of an even
multiple of 24 nm by one bar cut under landings 72 nm tall, inside the pin
(bank-route-6). The next run of the top found no marker of the rule in its
340 windows (top-signoff-9). Each bar is centred on its strap. The kit's via
at the end of a pin is cut back to the pin, and a bar centred on that via
stood 3 nm out of the strap, which broke M5.AUX.3 (38 markers in
top-signoff-17).

The top grid has M1 and M2 rails, M5 straps (a pair every 5.4 um) over the
top logic, the channels and the east strip, and the mesh on M8 and M9 (every
21.6 um). M6 and M7 carry no straps and are left to signals. The M8 straps
come in pairs, one of each net, 0.672 um wide with 1 um between them, a pair
every 5.4 um. A bank draws its current through its M5 pin straps, and
the sign-off command feeds it along the bank's horizontal centre line. With
M8 straps up to 3.7 um from that line the top dropped 4.8% (top-signoff-1),
27 mV of it along the bank's 0.12 um straps. The floorplan therefore puts
every bank's centre line on one phase of the 5.4 um pitch, and the grid
script finds that phase from the placed banks and centres a pair on it, so
each centre line lies 0.5 um from the edge of a strap of either net. A check after the grid stops the floorplan if a centre
line lies over 0.6 um from a strap of either net.

Stacked vias join the M8 straps to the top's M5 straps and to the banks' M5
pins. A 0.672 um M8 strap leaves an M6 landing 0.618 um tall under each
stacked via, within M6's width limit of 0.64 um (rule M6.W.2), which the
1.2 um straps of top-signoff-1 broke 507 times. The grid came to this in
steps, each measured by the sign-off command:

=====================================================  ===============  =============
Grid                                                   VDD, VSS         Run
=====================================================  ===============  =============
M8 1.2 um every 10.8 um a net, M5 every 10.8 um        4.70%, 4.82%     top-signoff-1
M8 pairs of 0.544 um every 5.4 um, M5 every 10.8 um    2.06%, 2.30%     top-signoff-3
M8 pairs of 0.672 um 1 um apart, M5 every 5.4 um       2.13%, 2.20%     top-signoff-4
The same pairs 0.5 um apart                            1.96%, 2.05%     trial, record
                                                                        of top-signoff-4
The same pairs every 2.7 um                            1.53%, 1.57%     top-signoff-5
Pairs every 5.4 um, 1 um apart, bank straps 0.216 um   1.20%, 1.25%     top-signoff-8
=====================================================  ===============  =============

The command's segment currents on top-signoff-4 showed where the rest of the
drop lay. Each 0.12 um bank strap carried 2.4 mA for 0.56 um from the centre
line to the nearest stack of vias, about 5 mV, and the single column of cuts
in each stack took about 6 mV more. Pairs every 2.7 um passed the top's 2%,
but the stacked vias under twice as many M8 straps chop half the M6 tracks
every 5.4 um, and the routed top then missed setup by 18.4 ps on 16 paths
from the coalescer to the crossbar (top-signoff-5). Pairs 0.5 um apart break
the deck's M8.S.8 (1 um between M8 edges longer than 1 um), which stock
blocks break too. The bank's straps were therefore widened to 0.216 um,
which cuts the resistance of that run by a factor of 1.8 and puts three
columns of cuts into each stack (8 x 3 on V5 and V6, 9 x 3 on V7), with the
top's grid unchanged. The top then dropped 1.20%
and 1.25% (top-signoff-8). The sign-off command feeds each supply over the
top's M9 straps, which are its pins, and counts each bank with the power of
the bank's own passing run.

Static IR drop is limited to 3% a rail, 21 mV at the 0.70 V of the typical
corner on which the sign-off command analyses it. The bank takes 1% (7 mV)
and the top 2% (14 mV). The two shares add because a bank cell sees
the top's drop from the sources to the bank's M5 pins plus the bank's drop
from those pins to the cell.

.. table:: Macro power for analysis

   ======================  =========  =====  ==========
   Macro                   Each (mW)  Count  Total (mW)
   ======================  =========  =====  ==========
   ``fakeregfile_128x64``  3          20     60
   ``fakeram7_128x64``     2          2      4
   ``fakeram7_64x256``     5          2      10
   ======================  =========  =====  ==========

On the sustained workload at TT the bank takes an estimated 48.5 mW
(bank-signoff-17). Of that, 42.6 mW is the five data macros, 27.6 mW from their
Liberty view and 15 mW from the table above, and 5.9 mW is the cells. The
activity comes from a simulation without cell delays, so glitch power is left
out. The bank's static IR drop rests on that power and is an estimate too,
0.69% on VDD (4.80 mV) and 0.75% on VSS (5.26 mV) against its 1%
(bank-signoff-17). The top with its four banks takes an estimated 242.2 mW
and drops 1.20% on VDD and 1.29% on VSS against its 2% (top-signoff-18).

Size
====

==================  ================  ================  ============  ======  ======  ====  ============
Level               Cells (estimate)  Flops (estimate)  Cell ceiling  Cells   Flops   SLVT  Run
==================  ================  ================  ============  ======  ======  ====  ============
``sfw_bank``        22,000            6,500             44,000        22,353  7,505   1.4%  bank-synth-3
``almond_sfw`` own  20,000            10,000            40,000        58,769  12,204  5.0%  top-synth-2
==================  ================  ================  ============  ======  ======  ====  ============

The measured columns come from synthesis. The routed bank has 30,110 cells
(bank-signoff-2), and the placed top 72,893 of its own before its clock tree
(top-place-9). The unique cells therefore come to 81,122 after synthesis, and
the design as far as it is built, four routed banks and the placed top, to
193,333.

``WAYS`` moves the bank's size the most. At the first synthesis it was set
within 3 to 6 to bring the bank nearest 22,000 cells, and the macro count
(``4 * WAYS + 4``) follows. Capacity follows ``WAYS`` but the peak rate does
not. The four banks hold ``64 * WAYS`` lines, so the power workload's working
set of 256 lines (a map of 256 by 64 cells) stays resident only from four
ways up.

=========  ==============  =====  ===========  =======
``WAYS``   Bank cells      Flops  Clock gates  Macros
=========  ==============  =====  ===========  =======
3          17,618          6,153  315          3
4          20,067          6,821  347          4
5          22,273          7,505  379          5
=========  ==============  =====  ===========  =======

The counts come from the sizing runs, which synthesized the bank at each way
count at the SS corner with registers kept (``runs/sizing.rst``). ``WAYS`` = 5
lands nearest 22,000 cells, so the bank has five data macros and the design
24 macros in all.

``make bench-ways`` runs the twelve testbench runs on copies of the RTL built
with 3, 4 and 6 ways. Every run passes at each count, except the sustained
workload at 3 ways, which takes a wave every 4.47 cycles against 4.0 with the
default seed (1) because its working set does not fit. Its random second
half varies with the seed: seeds 1 to 26 gave 4.27 to 4.83 cycles a wave
before the line capture, and were not run since. Five ways, the built count, passes in
``make bench``.

The top's own logic is about three times its first estimate. The coalescer's
compare and merge of 8 lanes against 16 open words takes about 45% of its
gates (top-synth-1), and every flop of the kit has only an inverted output, so
most flops bring an inverter. Its flops by unit are listed below
(top-synth-2).

==========================================================  =====
Unit                                                        Flops
==========================================================  =====
``sfw_wbq`` (assembly registers, queue metadata)            4,445
``sfw_coalesce``                                            3,986
``sfw_l2_out`` (read register, output register, skid)       1,193
``sfw_ingress``                                             891
``sfw_decode``                                              882
``sfw_xbar``                                                432
``sfw_desc_table``                                          369
Reset stages and bank status                                6
==========================================================  =====

The cell settings of the sign-off limits are twice the first estimates, and
the sign-off's size check accepts a synthesized netlist of up to 1.5 times
the setting. The top's 59,215 cells are above its setting of 40,000 but
within the 60,000 that the size check accepts (top-signoff-18). The 617 cells
of enable multiplexers on the ungated L2 registers are part of that count,
and ungating the request port's registers as well would have taken it to
60,172. The estimate is corrected here to what the function needs, and
the logic was neither padded nor cut to meet it. SLVT cells are at most 28%
of each level's cells.

ECO
===

After sign-off the L2 side needs to see which words of a line were written.
The ECO drives ``evc_word_en`` from each word's written bit instead of tying it
high, so unwritten words never reach L2. It changes the one bank master, so
all four instances take it. The bank's outline, pins and macro placement stay
as they are, and so does the top's own layout.

The written bit is already held in the eviction output register
(``u_evict.evc_written_q``), where it selects the identity value for an
unwritten word. Its scan flop has only an inverted output, so the change
needs an inverter, and a buffer to drive the port. The frozen bank carries a group of ten spare gates
(two each of inverters, buffers, NAND2 and NOR2, one AO22 and one XNOR2),
with a tie-low cell on their inputs, placed after global placement beside
the ``evc_word_en`` pin and marked dont-touch.

The change is made in metal on the routed bank. The first spare inverter
takes its input from the register's inverted output, and the first spare
BUFx4 takes the inverter's output and drives ``evc_word_en``. The top was
built with that pin constant, so its word-enable net of a bank can be long
and unbuffered, and the inverter alone drove one of them at 0.378 ns of slew
at SS, against the limit of 0.32 ns (top-eco-signoff-5). The tie-high cell
that drove the pin stays where it is, with its output open, so that every
cell keeps its place and no base layer changes. Only the four nets whose
pins changed are routed again. The top
already carries ``evc_word_en`` through the assembly registers and the queue
to ``l2_word_en``, so its logic does not change. Its final report and GDS are
written again with the changed bank's views and GDS. The frozen design holds
the pin constant in its constraints, and the ECO's runs do not, so the ECO's
sign-off, flat timing and final report time the path from the bank's output
register through the top's wiring to the word-enable and spill-enable
registers of ``u_wbq``.

The frozen design's RTL and scripts stay as they are. The RTL and testbench
change is a patch, which make applies to a copy. The changed testbench
checks every L2 word enable against its word, by the rule of the interface
specification (L2 port), and must fail on the frozen RTL. Each level of
the ECO has its own sign-off configuration with the frozen design's limits, a
frozen table that names what must not change, and goals on the size of the
change (no cell added or moved, at most four nets routed again in the bank,
none at the top).
