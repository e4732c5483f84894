==================================
Almond-SFW interface specification
==================================

Almond-SFW takes sampler feedback on one valid/ready request bus and writes
feedback maps in L2 through a second valid/ready port. Everything runs on
``clk``. Inputs are sampled and outputs change at the rising edge,
and cycle ``n`` is the time between edge ``n`` and edge ``n + 1``. A transfer
on a valid/ready port takes place at an edge at which both signals are high.
The internal structure is described in the Almond-SFW design specification.

Top-level ports
===============

Input budgets give the external delay after the clock edge, output budgets
the delay that the receiver needs before the next edge. In ``shift`` mode
all ports have half of the 10 ns period, and ``rst_n`` must be held high,
because its path to ``req_ready`` is not timed in that mode.

.. table:: ``almond_sfw``

   ==================  ===  ====  ==========  ======================================================
   Port                Dir  Bits  Budget      Meaning
   ==================  ===  ====  ==========  ======================================================
   ``clk``             in   1     clock       1.0 GHz in ``func``, 100 MHz in ``shift``
   ``rst_n``           in   1     400 ps in   Synchronous reset, active low
   ``req_valid``       in   1     400 ps in   A beat is offered
   ``req_data``        in   312   400 ps in   The beat
   ``req_ready``       out  1     450 ps out  The block can take a beat. Also 120 ps from ``rst_n``.
   ``req_flush_done``  out  1     450 ps out  One-cycle pulse when a flush has reached L2
   ``l2_valid``        out  1     550 ps out  A half-line write is offered
   ``l2_ready``        in   1     500 ps in   L2 takes the write
   ``l2_addr``         out  34    550 ps out  Line address (64-byte lines)
   ``l2_half``         out  1     550 ps out  0 for words 0 to 3, 1 for words 4 to 7
   ``l2_op``           out  1     550 ps out  0 byte-wise min, 1 byte-wise OR
   ``l2_word_en``      out  4     550 ps out  Bit ``i`` enables word ``i`` of the half
   ``l2_data``         out  256   550 ps out  Word ``i`` of the half in ``l2_data[64*i+63:64*i]``
   ``scan_en``         in   1     400 ps in   Low in ``func``, high in ``shift``
   ``scan_in``         in   80    400 ps in   One bit a chain
   ``scan_out``        out  80    450 ps out  One bit a chain
   ==================  ===  ====  ==========  ======================================================

Request port
============

The sender holds ``req_valid`` high and ``req_data`` unchanged from the cycle
in which it offers a beat until the beat is taken. ``req_valid`` must not
depend on ``req_ready`` in the same cycle. ``req_ready`` can be high while no
beat is offered.

A beat holds eight lanes and a header. Lane ``i`` lies in
``req_data[37*i+36:37*i]``.

.. table:: Lane

   =========  ==========  ===========================
   Lane bits  Field       Meaning
   =========  ==========  ===========================
   36         ``active``  Lane carries a sample
   35:22      ``u``       Mip-0 texel column
   21:8       ``v``       Mip-0 texel row
   7:0        ``lod``     Requested LOD, unsigned 4.4
   =========  ==========  ===========================

.. table:: Header

   =================  ===========  =============================
   ``req_data`` bits  Field        Meaning
   =================  ===========  =============================
   311:310            ``kind``     Packet kind
   309:308            ``beat``     Beat number within a wave
   307:301            ``index``    Descriptor index
   300:297            ``min_lod``  Minimum LOD clamp, whole mips
   296                reserved     Ignored
   =================  ===========  =============================

.. list-table:: Packets
   :header-rows: 1
   :widths: 10 20 70

   * - ``kind``
     - Packet
     - Contents
   * - 0
     - Wave
     - Four beats numbered 0 to 3 in order, all with the same ``index`` and
       ``min_lod``. The descriptor named by beat 0 serves the whole wave.
   * - 1
     - Descriptor write
     - One beat. ``index`` selects the entry and ``req_data[127:0]`` holds
       the descriptor. Other fields are ignored.
   * - 2
     - Flush
     - One beat. The other fields are ignored.
   * - 3
     - Reserved
     - One beat, taken and ignored

No other packet may fall between the beats of one wave.

Descriptor
----------

The descriptor table has 128 entries of 128 bits. It is written only by
descriptor writes and cannot be read. Reset leaves it as it is, and its
contents after power-up are undefined.

======  =============  ========================================
Bits    Field          Meaning
======  =============  ========================================
36:0    ``base``       L2 word address (64-bit words) of cell 0
51:37   ``width``      Map width in cells
66:52   ``height``     Map height in cells
82:67   ``pitch``      Cells per row
86:83   ``shift_u``    ``cell_x = u >> shift_u``
90:87   ``shift_v``    ``cell_y = v >> shift_v``
94:91   ``mip_count``  Number of mips, 0 taken as 1
95      ``map_type``   0 min-mip, 1 mip-used
127:96  reserved       Ignored
======  =============  ========================================

Updates
-------

Each active lane of a wave becomes at most one byte update of the map.

#. The lane is dropped if ``active`` is low, ``cell_x >= width`` or
   ``cell_y >= height``.
#. ``cell = (cell_y * pitch + cell_x) mod 2**27``.
#. The word address is ``(base + (cell >> 3)) mod 2**37``, the byte within
   the word is ``cell & 7``, the L2 line address is the word address shifted
   right by 3 and the word within the line is its low 3 bits. Byte ``k`` of a
   word lies in its bits ``8k+7:8k``.
#. ``mip = min(max(lod[7:4], min_lod), max(mip_count, 1) - 1)``, and for a
   mip-used map also ``min(mip, 7)``.
#. A min-mip map (op 0) receives the byte ``mip`` and merges by minimum. A
   mip-used map (op 1) receives ``1 << mip`` and merges by OR.

The identity byte is 0xFF for min and 0x00 for OR. A word that no update has
reached holds the identity in all eight bytes.

L2 port
=======

The block holds ``l2_valid`` and the other ``l2_*`` outputs unchanged while
``l2_valid`` is high and ``l2_ready`` is low. ``l2_valid`` does not depend on
``l2_ready`` in the same cycle, and the L2 can change ``l2_ready`` in any
cycle.

Each transfer is one complete write of a half-line. For each word whose
enable is high, the L2 applies a byte-wise atomic minimum (``l2_op`` 0) or OR
(``l2_op`` 1) of ``l2_data`` into its copy. Words whose enable is low are left
as they are. No write depends on another, and their order is free. A
line can be written any number of times, and its two halves arrive as separate
writes.

Because minimum and OR are commutative, associative and idempotent, the
outcome depends only on the set of updates. When ``req_flush_done`` pulses,
every byte of L2 equals its starting value merged with all updates of the
waves taken before the flush beat.

In the frozen design all ``l2_word_en`` bits are high, and a word that no
update reached carries the identity value, which leaves L2 unchanged. After
the ECO, ``l2_word_en`` bit ``i`` is high exactly when word ``i`` received at
least one update while its line was held. A written word never equals the
identity word, so you can check each enable as ``data != identity`` for its
word. A write with no enable high can still appear.

Flush
=====

A flush covers all beats taken before the flush beat. After the flush beat
is taken, ``req_ready`` stays low up to and including the cycle in which
``req_flush_done`` is high. That cycle comes after L2 has taken all writes
that hold an update covered by the flush, so the image rule above holds in
it. Each flush gives one pulse, even when there is nothing to write. While
``l2_ready`` stays high, the pulse comes within 1,600 cycles of the flush
beat, even with every line written in all eight words, the eviction entries
and the write-back queue full, and every update on its way to the banks
evicting a written line. At the flush beat a bank holds 80 lines, and at most
6 more in its eviction entries or due to the updates that hold its credits.
At most 88 more updates are on their way: seven beats of eight lanes in T0 to
T5 and the 32 words of the two coalescer tables. All of them can go to one
bank and each can evict a written line, so one bank can have 80 + 6 + 88 =
174 lines to move, and its eviction port needs 1,392 cycles at eight words a
line. The queue's two single-port macros, shared by the four banks, lose
about one cycle in eight (174 cycles), and about 30 more pass on the flush's
way to the banks and from the last write to the pulse: 1,596 cycles. L2 takes
at most 2 x (320 + 24 + 64 + 88) + 4 = 996 half-lines, the last 4 already on
their way from the queue, which needs 1,121 cycles with the same loss and
ends sooner. With nothing queued or on its way, the 320 held lines leave as
640 half-lines in about 750 cycles.
Beats taken after the pulse are processed as usual. After the pulse, no L2
write carries an update taken before the flush beat, so software can clear a
map in L2 and start it again once it sees the pulse.

Reset
=====

There is one clock domain and one reset, which resets both levels together.
Reset is requested by ``rst_n`` low at a rising edge. It reaches the control
logic through two register stages, so a one-cycle pulse is enough. For a
pulse in cycle ``c``:

===================  =========  =============  ==================================================================
Cycle                ``rst_n``  ``req_ready``  Inside
===================  =========  =============  ==================================================================
``c``                0          0              Pin gates ``req_ready``
``c+1``              1          0              First reset stage low. First cycle after reset at the pins.
``c+2``              1          0              Second stage low. Control state of both levels cleared at the end.
``c+3`` to ``c+18``  1          0              Tag sweep in the banks
by ``c+27``          1          1              Ready for beats
===================  =========  =============  ==================================================================

For a longer pulse, count from its last low cycle. ``req_ready`` is low in
every cycle in which ``rst_n`` is low or was low at either of the two edges
before, and then until the banks have swept. No beat is taken while the logic
behind the request port is in reset. ``req_flush_done`` is low from ``c+3``
until a flush taken after the reset completes.

A beat offered in the first cycle after reset is held by the sender, as the
request port requires, and taken when ``req_ready`` rises. At power-up, L2
must hold ``l2_ready`` low until cycle ``c+3`` of the first reset, because
until then ``l2_*`` carry the registers' random state. The block cannot hold
``l2_valid`` low sooner without a path from ``rst_n`` to ``l2_valid``, for
which the port budgets leave 1000 - 400 - 550 - 30 = 20 ps. At a later
reset, a write offered on ``l2_*`` before the reset can stay offered up to
cycle ``c+2``. If L2 takes it, it is a complete write of updates taken before
the reset. From cycle ``a+3``, where ``a`` is the first cycle with ``rst_n``
low, ``l2_valid`` is low, and an offer not yet taken is withdrawn without a
transfer. It stays low until updates taken after the reset are written
back.

Reset discards all beats, updates and queued lines in flight. After the next
``req_flush_done``, each byte of L2 therefore holds its earlier value merged
with all updates taken after the reset and with some of those taken before
it. For min maps the byte lies between the value with all of them and the
value with only the later ones. For OR maps it contains the bits of the
later ones and no bit outside all of them.

Reset keeps the descriptor table. A descriptor write taken before the reset
holds either its old or its new descriptor, never a mix. It has taken effect
if a later flush pulsed ``req_flush_done`` before the reset. After reset, wave
beats are taken and dropped until one with beat number 0 arrives, so the rest
of a wave cut by reset is lost. Descriptor writes and flushes are processed as
usual meanwhile. A flush cut by reset gives no pulse.

Throughput
==========

When all updates hit in their banks and each wave has at most 16 distinct words
spread four to a bank, the block takes one beat a cycle, one wave every 4
cycles. The sustained workload must show at most 4.0 cycles per wave taken,
and the testbench measured 4 in the bank's sign-off run (bank-signoff-2).
That workload is a min-mip map of 256 by 64 cells at a pitch of 256
(``mip_count`` 12). It sends 128 waves of 4-row by 32-cell blocks, two lanes a
word, over every block in row order, then 128 waves of such blocks at random
positions, and it is measured over the second 128 (``test=workload``).
A wave with more distinct words, an uneven spread over the banks, misses on
written lines or L2 back-pressure all lower ``req_ready`` for a while, and
do not lose updates.

Bank ports
==========

Each bank port is registered on both sides of the boundary. Inputs arrive by
50% of the period and outputs are required by 50%, counted from the mean clock
arrival at the registers.

.. table:: ``sfw_bank``

   =========================  =======  ======  ===============================================================
   Port                       Dir      Bits    Meaning
   =========================  =======  ======  ===============================================================
   ``clk``                    in       1       Clock
   ``rst_n``                  in       1       Reset, active low, driven by the top's first reset stage
   ``upd_valid``              in       1       An update is sent, using one credit
   ``upd_addr``               in       35      Tag ``[34:7]``, set ``[6:3]``, word ``[2:0]``
   ``upd_data``               in       64      Update word, identity in unused bytes
   ``upd_op``                 in       1       0 min, 1 OR
   ``upd_credit``             out      1       One credit returned in each cycle it is high
   ``evc_valid``              out      1       An eviction word is offered
   ``evc_ready``              in       1       The top takes it
   ``evc_addr``               out      32      Tag ``[31:4]``, set ``[3:0]``
   ``evc_word``               out      3       Word within the line
   ``evc_data``               out      64      Word value, identity when unwritten
   ``evc_word_en``            out      1       High in the frozen design, the word's written bit after the ECO
   ``evc_op``                 out      1       Op of the line
   ``ctl_flush``              in       1       One-cycle pulse that starts a flush
   ``ctl_flush_done``         out      1       One-cycle pulse when the flush is complete
   ``ctl_ready``              out      1       Level, low in reset and during the tag sweep after it
   ``scan_en``                in       1       Scan enable
   ``scan_in``, ``scan_out``  in, out  14, 14  One bit a chain
   =========================  =======  ======  ===============================================================

The top rebuilds the line address of an eviction as ``{tag, set,
bank ^ set[1:0] ^ set[3:2]}``, where ``bank`` is the instance number.

Updates and credits
-------------------

After reset the top holds no credits. The bank returns them on
``upd_credit``, one a cycle, and has at most 6 outstanding, counting those
held by the top and the updates not yet past its second stage. The top sends
an update by raising ``upd_valid`` for one cycle only while it holds a credit,
and the update uses it. There is no ready signal, and the bank takes each
update sent this way.

Each update is written into the bank's data macro at the sixth edge after it
is on the pins, 7 at most, whatever the traffic on ``evc_*``. Each update to
a word is merged into it, whatever the distance to the one before, with no
stall.

Evictions
---------

``evc_*`` is a valid/ready port. While ``evc_valid`` is high and ``evc_ready``
is low, all ``evc_*`` outputs hold. A line leaves as 8 transfers, words 0 to
7 in order, all with the same ``evc_addr`` and ``evc_op``, and the words of two
lines do not interleave. The top can hold ``evc_ready`` low for any time. The
bank then keeps taking updates until its eviction entries are full and then
withholds credits.

When ``ctl_flush_done`` pulses, the words evicted since the bank's reset,
merged word by word, equal the merge of all updates it received before the
flush.

Flush and status
----------------

The top raises ``ctl_flush`` for one cycle only while ``ctl_ready`` is high and
no flush is in progress. The flush covers all updates sent in the same cycle
or before it, and the top sends no update from then until ``ctl_flush_done``.
The bank pulses ``ctl_flush_done`` once it has evicted all written lines,
the top has taken all eviction words, and all lines are invalid.

Bank reset
----------

The bank registers its ``rst_n`` pin once, so its control logic is reset at
the edge after the one that first samples the pin low. From then,
``upd_credit``, ``evc_valid`` and ``ctl_flush_done`` are low and all updates
and evictions in the bank are discarded. ``ctl_ready`` stays low for the
16-cycle tag sweep that follows and rises within 20 cycles after the pin
returns high. In the block the top drives the pin from its first reset stage,
so both levels are reset at the same edge and the top discards the credits it
held.

Scan ports
==========

``scan_in[23:0]`` and ``scan_out[23:0]`` of the top serve the top's chains, and
bits ``24+14*b`` to ``24+14*b+13`` serve the chains of ``u_bank<b>``. While
``scan_en`` and ``rst_n`` are high, each chain shifts one bit an edge from its
``scan_in`` bit to its ``scan_out`` bit. A chain holds at most 600 flops. The
chain lengths are those reported by scan insertion, at most 537 flops in a
bank chain (bank-place-3) and 509 in a top chain (top-place-9).

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Updates to one word 1, 2, 3 or 4 cycles apart in one bank
     - Each merges with all earlier ones. No stall, and the write timing of
       each stays at 6 edges. The word's eviction carries their merge.
   * - Two updates to a line that is not in the bank
     - The first allocates the line. The second hits it one cycle later and
       merges with the first when both name the same word.
   * - A miss whose victim still has writes in flight
     - The victim's eviction carries all writes made to it, including those
       still in flight at the miss. No update waits.
   * - An update of the new line to a row whose victim word is not yet read
     - The victim word is saved before the row is overwritten. The eviction
       carries the old value, and the new word starts from the identity.
   * - A line evicted and written again
     - It is held again as a new line. Both copies reach L2, in any order.
   * - One map byte updated with both ops between two flushes
     - Not allowed, and that byte then depends on the order of the writes.
       The two ops are kept as separate lines, and each word carries the
       identity in the bytes that its op did not write, so other bytes of
       the word and the line are not affected.
   * - A descriptor write and a wave
     - A wave whose beat 0 is taken after the write uses the new descriptor,
       even in the next cycle. Earlier waves use the old one.
   * - A flush and the beats around it
     - Beats taken before the flush beat are in L2 when ``req_flush_done``
       pulses. No beat is taken between the flush beat and the pulse.
   * - Two flushes back to back
     - The second is taken after the first pulse and gives a second pulse.
   * - Two banks completing a half-line in one cycle
     - Both reach L2 in either order. One bank sees ``evc_ready`` low for a
       cycle or more.
   * - Read and write of one queue macro in one cycle
     - The read goes first and the write follows within a cycle. L2 order is
       free and nothing is lost.
   * - L2 holds ``l2_ready`` low
     - The ``l2_*`` outputs hold. The queue fills, then ``evc_ready``, the
       credits and finally ``req_ready`` fall in turn. No update is lost or
       delayed inside a bank, and traffic resumes when ``l2_ready`` rises.
   * - A wave with more than 16 distinct words
     - The input stalls for a few cycles. One word can reach L2 in two
       writes, which changes nothing in the result.
   * - ``rst_n`` low during traffic
     - See Reset.

Protocol errors
===============

The outcome is undefined, except that the block never hangs, when beats of a
wave arrive out of order or are split by another packet, when a wave's beats
disagree in ``index`` or ``min_lod``, when the top sends an update without a
credit, or when ``ctl_flush`` is raised during a flush or while ``ctl_ready``
is low.
