Protocol model check
====================

Two Murphi models check the protocol by which a bank, its eviction entries
and the top share the lines of the write-combining cache. The message model
(``model/murphi/sfw_messages.m``) follows updates, credits, evictions and the
flush handshake between the crossbar, one bank, the write-back queue and L2.
The pipeline model (``model/murphi/sfw_bank_pipeline.m``) follows one bank
cycle by cycle from B0 to B7, with its tags, written bits, LRU, data macros,
write register, history registers and eviction entries. Both are small enough
to be searched exhaustively, and every reachable state is checked.

Running the models
------------------

The models are checked by ``make model``, which is not part of CI. It needs
the rumur model checker (Debian package ``rumur``) and a C compiler, and it
installs nothing. For each model it generates the verifier in C under
``build/model/``, compiles it with ``-O2 -mcx16``, runs it on 2 threads under a
300 s time-out and keeps the output in ``build/model/NAME.log``.

The target fails when rumur or the compiler is missing, when a model reports an
error, a deadlock, a failed liveness property or a cover property that was never
reached, and when a model runs past the time-out. Each of these was provoked
once: a copy of the pipeline model with a planted fault stopped with
``model: FAIL, sfw_bank_pipeline exit status 1``, a 5 s time-out stopped with
``ran past 5 s``, and a ``PATH`` without rumur stopped with
``rumur is not installed``.

Message model
-------------

Each rule of the message model is one transfer at an interface, so any
interleaving of rules stands for any timing of the real design. The rules are:

* the request side puts a wave update into the crossbar register or sends a
  flush packet to T6, and stalls from the flush packet until ``req_flush_done``
* the crossbar sends an update only while it holds a credit, and T6 raises
  ``ctl_flush`` once the crossbar is empty, without waiting for credits
* updates and ``ctl_flush`` travel in order on the wires to the bank, and
  credits travel back on ``upd_credit``
* the bank returns a credit only while ``outstanding`` is below both the credit
  limit and the number of free eviction entries
* the bank takes an update as one step (tag compare, allocation of the oldest
  way, victim to an eviction entry, merge), and takes ``ctl_flush`` by starting
  its sweep
* the sweep moves every written line to an eviction entry, clears the way and
  pulses ``ctl_flush_done`` once the entries and the eviction output register
  are empty
* entries send one line at a time, word 0 first, through the eviction output
  register to the assembly register, the queue and the L2 output register
* L2 takes a write at any later step and merges it by minimum

A receive rule that meets a message its state does not expect stops the model
with an ``error``. These are an update or ``ctl_flush`` during a flush, an
update without a credit or without a reserved eviction entry, a credit with the
top's counter full, ``ctl_flush_done`` with no flush in the banks or before the
previous one was taken, and an eviction word out of order.

The model starts from reset with an empty cache and no credits at the top.
After the last flush it returns to reset, so a finished run is not reported as
a deadlock.

The message model leaves out the timing of B0 to B5, which the pipeline model
covers, and the other three banks, so the top's wait for every bank's
``ctl_flush_done`` is reduced to one bank. Reset in mid-traffic, descriptor
writes, decode and the coalescer are not modelled.

Pipeline model
--------------

Each rule of the pipeline model is one clock edge. At every edge the input
carries one update (any line, word and value) or nothing, and ``evc_ready`` is
high or low. The model keeps the stage registers B0 to B3, the write register,
B6 and B7, the tags with valid and written bits, the LRU, the macro rows, the
eviction entries with their captured and claimed bits, and one read-out data
register for each way. The collision check and the merge are the
specification's own: the base is the identity when the written bit seen at B1
is clear, else the newest colliding write among the write register, B6 and B7
with the same way, set and word, else the macro data. A macro read and write of
one row on one edge returns the old data. No stall or bypass is modelled beyond
these.

Updates arrive only while the free entries cover every update not yet past B1,
which is what the credit rule guarantees at the bank pins. The model therefore
allows every arrival that the credit rule can allow, at any spacing.

The model starts with two fully written lines resident at value 1, so an
update can still lower a resident word. After an eviction the macro rows keep
the victim's data, so a merge with stale data shows as a wrong value.

The pipeline model leaves out the flush sweep (the message model covers it),
the tag sweep after reset, reset itself and the credit loop's own timing.

Sizes
-----

Every size is the smallest at which requests still collide.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Message model
     - Pipeline model
   * - Ways, sets
     - 5 (3 to 6), 16
     - 2, 1
     - 2, 1
   * - Line addresses
     - 2^34 (with op)
     - 3
     - 3
   * - Words a line
     - 8
     - 2
     - 2
   * - Credits, eviction entries
     - 6, 6
     - 2, 2
     - arrival rule, 2
   * - Write-back queue lines
     - 64
     - 1
     - none
   * - Banks
     - 4
     - 1
     - 1
   * - Updates a run
     - unbounded
     - 4 and two flushes
     - 4
   * - Word values
     - byte-wise min or OR
     - 0, identity 1
     - 0 and 1, identity 2
   * - B0 to B7, read-out delay
     - exact
     - one step
     - exact

Two ways in one set with three lines is the smallest cache in which a miss
evicts a written line and the evicted line can come back while its old copy is
still in flight. One set is enough because the collision check compares the set
along with way and word, so different sets never collide. Two words are the
smallest line in which one victim word is captured by an update while another
is read out, and in which word order can be wrong. Two entries allow two
evictions from one way at once. The credit limit is scaled together with the
entries (6 and 6 become 2 and 2), so the rule "outstanding below the limit and
below the free entries" binds as it does at full size.

A line address in the models stands for a tag and op pair. Because a hit needs
the op to match, a line of the other op is a different line, and L2 never sees
one word merged by both ops.

The message model uses one update value because the merge arithmetic is the
pipeline model's job. With a second value the model explored 8.1 million
states in 167 s and did not finish its liveness proof within the time-out.
Four updates is the shortest run from an empty cache that evicts two lines and
allocates an evicted line again. In the pipeline model four updates
from the resident start reach two entries from one way.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Checked as
   * - Ownership: every update sent is held in exactly one place (crossbar,
       wires, way, entry, eviction register, assembly register, queue, L2
       output or L2)
     - message
     - invariant, by a count of updates per word
   * - Ownership: a line is held in one way only
     - both
     - invariant
   * - Ownership: at most one eviction entry waits for a row, and every victim
       word is captured exactly once
     - pipeline
     - invariant and assertion
   * - Data: the lowest value held for a word anywhere equals the minimum of
       the updates sent for it
     - message
     - invariant
   * - Data: after a flush every L2 word equals the minimum of its updates
     - message
     - check at ``req_flush_done``
   * - Data: every merged word equals the reference cache at its macro write,
       and every evicted word equals the reference value of the victim
     - pipeline
     - assertions
   * - Order: ``req_flush_done`` only after every earlier update reached L2
     - message
     - check at ``req_flush_done``
   * - Credits: handed-out credits equal those at the top, on the wire and in
       flight, and never exceed the free entries outside a flush
     - message
     - invariants
   * - Latency: an update is written 6 edges after it was on the pins
     - pipeline
     - assertion
   * - Deadlock and progress: some rule can always fire, and every run can
       reach its last flush
     - message
     - deadlock check, liveness
   * - Progress: the pipeline and the eviction entries can always drain
     - pipeline
     - liveness

Liveness in rumur asks that a state with the property stays reachable from
every state. Because L2 may take a write at any later step, this is the
assumption that L2 ready is eventually high. The pipeline model's clock never
stops, so it is run without the deadlock check and relies on its liveness
property.

Cover properties make the run fail if a collision is never reached: a merge
from the write register, from B6 and from B7 after a same-edge read and write,
a marked capture, a read-out in flight, two entries from one way, an evicted
line allocated again, both entries busy, an update held for want of a credit,
a sweep waiting for an entry, ``ctl_flush`` arriving with credits at the top
and credits outstanding beyond the free entries during a flush.

Results
-------

Both models passed on 2 threads with every cover property reached. The whole
``make model`` run takes about 2 min 15 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - Message model
     - 688,664
     - 2,000,690
     - 24 s
   * - Pipeline model
     - 1,352,221
     - 4,541,570
     - 88 s

Rules settled by the models
---------------------------

Writing the models required the rules below. Each one belongs in the
specification, and the pipeline model implements every one of them.

#. A victim word is claimed when an update is marked to capture it at B1 or a
   read-out is issued for it. A row waits for capture only while it is written,
   not captured and not claimed. This is a change, described in the next
   section.
#. The update that allocates a line is itself marked to capture the victim's
   word in its own row when that word was written.
#. The mark at B1 considers every entry of the way, the one allocated at the
   same edge included, because an older entry of the way can still wait for a
   row that the newer line has not written.
#. A read-out is issued at the fourth edge after allocation or later, on an
   edge where the update in B1 does not read that way. Each way issues one read
   an edge, lowest entry first and lowest word first, and skips a word claimed
   at the same edge. The read data lands in the entry at the next edge.
#. The capture stores the pre-write value, chosen by the same priority as the
   merge base (write register, B6, B7, macro data).
#. An entry starts to send only when every written word is captured. Lines
   leave one at a time, lowest entry first, and a started line is sent word by
   word on cycles with ``evc_ready`` high. The entry is free for allocation
   from the edge after its last word.
#. The credit rule applies unchanged during a flush. Outstanding credits can
   then exceed the free entries, because credits held at the top stay
   outstanding while the sweep fills entries. This is safe because no update
   arrives before ``req_flush_done``. A testbench assertion of the credit bound
   must therefore be limited to cycles outside a flush.
#. The flush sweep visits the ways in order and waits at a written line until
   an entry is free.
#. Ownership holds per update, not per line. After a line is allocated again,
   a newer copy can sit in a way while an older copy is in an entry, the queue
   or the L2 path. Both reach L2, which merges them in either order.
#. The top takes eviction words of a bank in order, word 0 first, one line at a
   time, and treats any other order as an error.

The read-out delay has one cycle of margin. The LRU victim is never the way
that the previous update touched, so the victim line's last write commits by
the third edge after allocation. A copy of the pipeline model with a delay of
3 edges passed, and one with 2 edges failed (see the cases below). The
specification keeps 4.

Change to the capture rule
--------------------------

Read literally, the specification says that an entry waits for a row while the
victim word is written and not yet captured, and that at most one entry waits
for a row. A copy of the pipeline model with that reading fails in about a
second with ``update matches two eviction entries``. Lines A and B are resident
in ways 0 and 1, all words written, and way 0 is the oldest.

.. list-table::
   :header-rows: 1

   * - Pins cycle
     - Update
     - Effect
   * - 0
     - C word 0
     - At edge 2 C misses, A leaves way 0 for entry 0, and C's update is
       marked to capture A's word 0 at edge 5
   * - 1
     - B word 0
     - Hit in way 1, so way 0 is the oldest again
   * - 2
     - none
     -
   * - 3
     - A word 0
     - At edge 5 A misses and C leaves way 0 for entry 1. Entry 0 still waits
       for row (way 0, word 0), whose capture lands on this edge, and entry 1
       waits for the same row

If the mark goes to entry 0, entry 1 never captures C's word 0 and its
read-out fetches A's new data instead. The collision needs the way to become
the oldest again within three updates, which happens with 2 or 3 ways. The
bank is built with 5 ways, where it cannot occur, but 3 ways is within the
accepted range of ``WAYS``, so the rule must hold there.

The same reading also marks a second update to one row within three cycles of
the first, whose capture first-capture-wins then drops. With the model's
two-word lines, that late capture landed in an entry already freed and
allocated again, and corrupted the next victim (``evicted word differs from the
reference``). An eight-word line keeps its entry at least 8 edges after its
last capture, so the full-size design is not exposed, but it shows that the
literal rule depends on the line length.

The proposed rule is a claimed bit for each word of each entry, set by the mark
at B1 or by the read-out issue, with a row waiting only while written, not
captured and not claimed. Every victim word is then captured exactly once, and
first-capture-wins is no longer needed. The pipeline model implements this
rule and passes.

A second way to remove the ambiguity is to give the allocating update its own
new entry and to mark any other update only when its written bit is clear.
This is the RTL's rule. A first copy of the pipeline model with that rule
failed through a late capture into an entry that was freed and allocated
again, and with four-word lines it did not finish. The model of the next
section follows the RTL in every rule of its eviction entries, and it
settles the question for 2 and 3 ways.

The RTL's capture rule
----------------------

``model/murphi/sfw_bank_rtl_rule.m`` is the pipeline model with the eviction
entries of the RTL (``sfw_bank_evict``) in place of the claimed bits. Its
B0 to B7 pipeline, merge priority, arrival rule and data checks are those of
the pipeline model. The entries follow the RTL:

* Each entry has a need bit a word (written and not yet captured or read), an
  unread bit a word (no read-out issued and no capture marked yet) and a
  settle count, loaded with 3 when the entry is taken.
* The allocating update is marked to capture into the entry that it takes,
  when the victim wrote the update's word.
* The allocating update is also marked for the entry that it takes when the
  victim did not write the update's word and no entry waits for the update's
  row. It then reads and captures the victim's lowest written word (row of
  way, set and that word) in place of its own row, while its write still goes
  to its own row. A victim with one written word then needs no read-out.
* Any other update is marked only while its own word is unwritten and an
  entry of its way and set still needs that word. The mark is the vector of
  such entries, and the RTL asserts that it has at most one bit set
  (``more than one entry waits for one row``). The model stops there as well,
  unless ``MARK_EVERY_WAITING_ENTRY`` is set, which marks every such entry as
  the multi-hot vector would.
* An update that takes no entry, whose own word is unwritten and for whose row
  no entry waits, is marked for the lowest-indexed entry of its way and set
  that has a word both needed and unread. It reads and captures that entry's
  lowest such word (line capture). Such an update belongs to the line that
  replaced the victim or to a later line of the way, so the row that it reads
  still holds the victim's word. The settle count does not hold it back,
  because its read goes through the collision check like any other.
* Every mark clears the unread bit of the marked word at the edge that sets
  the mark, so neither a read-out nor a later line capture takes the word
  again. The entry that the allocating update takes is loaded with the
  victim's written bits as its unread bits, less the marked word.
* An update reads the macro in B1 only when it merges (its word is written)
  or captures. The row that it reads is the row that it captures, and that
  row is compared with the write register, B6 and B7 for forwarding. Its write
  and the forwarding to later updates use its own row.
* A capture is stored only in a valid entry that still needs the word. A
  read-out is issued by each way for the lowest-indexed entry with a settle
  count of 0 and its lowest needed unread word, on an edge where B1 holds no
  update that reads that way, and lands at the next edge only if the word is
  still needed. A read-out can still start on the edge that marks its word,
  because both decisions use the bits from before that edge. The capture is
  then dropped when it arrives.
* The entries form a circular queue. The head sends word by word, each word
  once it is no longer needed, and is freed with its last word.
* Replacement is a true LRU order over ``WAYS`` ways, as the age matrix gives,
  and the run starts with every way holding a fully written line.

Two cover properties show the captures of words other than the update's own.
One is an allocating update in B3 that is about to store the victim's lowest
written word into the entry that it took. The other is a later update in B3
that is about to store a word other than its own into an entry that still
needs it, which is a line capture. With two-word lines a line capture cannot
occur. The victim word that the allocating update leaves is the one that the
new line has not written, so the line's next update either overwrites it or
merges, and the cover holds trivially at those sizes (``WORDS < 3``). Of the
sizes below, only ``2-4-2-4-2-one-drain`` reaches a line capture, in 160
states. The cover of a later update that captures the word that it
overwrites is kept, and it no longer counts line captures.

With the line capture and the unread clearing, three cases that the previous
rule reached can no longer occur, and their cover properties are replaced by
invariants:

* A read-out lands only on a word that is still needed, so no read-out lands
  after a capture of its word.
* No read-out starts after its word was marked, so a read-out and a capture
  never land on one word at one edge.
* An update that reads nothing leaves its way no word to read. Any such word
  would have been its line capture, because the model has one set and every
  entry of the update's way is in the update's set. In the RTL an update to
  another set of the way that reads nothing still leaves the port to the
  read-out.

Each state must also drain within ``10 + 2 * ENTRIES * WORDS`` edges with no
update and ``evc_ready`` high. That implies the liveness property, and it is
checked in every thread, where the liveness proof runs in one thread after
the search and does not finish beyond a few million states. A size named
``live`` proves the liveness property as well, and one named ``drain``
relies on the drain check.

``make model-rtl-rule`` runs the sizes below one after the other on
``MODEL_RTL_THREADS`` threads (8 unless set), each with a time-out of 35 min,
and fails if any size reports an error, misses a cover property or runs out
of time. ``make
model-rtl-rule-SIZE MODEL_RTL_SIZES=SIZE`` runs another size, named
ways-words-entries-updates-values-mark-progress, where values is the number
of update values. The target is not part of ``make model``, because it takes
about 34 minutes on 4 threads. The first five rows below are one call of
``make model-rtl-rule MODEL_RTL_THREADS=4`` after the line capture was added,
which took 34 min 9 s in all with compilation. The sixth row was run on 4
threads with the same model, and the last two are older runs that were not
repeated.

.. list-table::
   :header-rows: 1

   * - Size
     - Ways, words, entries
     - Updates, values
     - States
     - Time
     - Result
   * - ``2-2-2-4-2-one-live``
     - 2, 2, 2
     - 4, 2
     - 1,588,200
     - 102 s
     - pass, liveness proved
   * - ``3-2-2-4-2-one-live``
     - 3, 2, 2
     - 4, 2
     - 4,842,075
     - 363 s
     - pass, liveness proved
   * - ``2-4-2-4-2-one-drain``
     - 2, 4, 2
     - 4, 2
     - 32,573,056
     - 1,036 s
     - pass
   * - ``2-2-3-4-2-all-live``
     - 2, 2, 3
     - 4, 2
     - 2,566,819
     - 182 s
     - pass, liveness proved
   * - ``3-2-3-5-1-one-drain``
     - 3, 2, 3
     - 5, 1
     - 5,424,849
     - 239 s
     - pass
   * - ``2-2-3-4-2-one-live``
     - 2, 2, 3
     - 4, 2
     - 54,072
     - 1 s
     - fails, ``more than one entry waits for one row``
   * - ``5-2-2-4-2-one-drain``
     - 5, 2, 2
     - 4, 2
     - 24,861,539
     - 1,146 s
     - fails, covers ``two eviction entries from one way`` and
       ``allocating update captures the victim's lowest written word`` not
       reached, no error, before the line capture was added
   * - ``5-2-2-6-1-one-drain``
     - 5, 2, 2
     - 6, 1
     - 227,094,565
     - 9,004 s
     - pass, on 6 threads with a time-out of 10,800 s, before the lowest-word
       and line captures were added

The first five sizes are the target's list. The last three are not in the
list: the sixth is the case below, and the five-way sizes either miss the case
or take two and a half hours. Neither five-way size was run with the line
capture, so the RTL's present rule is not checked at five ways. The last row
was made by::

    make model-rtl-rule-5-2-2-6-1-one-drain MODEL_RTL_SIZES=5-2-2-6-1-one-drain \
      MODEL_RTL_THREADS=6 MODEL_RTL_TIMEOUT=10800

on 6 threads beside sign-off runs. An earlier run of that size on 4 threads,
made while the model was written, stopped at the time-out of 2,100 s after
more than 95 million states, with no error found.

With two entries the assertion cannot fire at any number of ways. The credit
rule keeps an entry free for every update not yet past B1, so at most one
entry other than the one being taken is valid at B1.

With three entries at two ways it fires after four updates. Lines A and B are
resident in ways 0 and 1, all words written, way 0 is the oldest and
``evc_ready`` is low.

.. list-table::
   :header-rows: 1

   * - Pins cycle
     - Update
     - Effect
   * - 0
     - C word 0
     - At edge 2 C misses and A leaves way 0 for entry 0. The update is marked
       to capture A's word 0 into entry 0 at edge 5
   * - 1
     - B word 0
     - Hit in way 1, so way 0 is the oldest again
   * - 2
     - A word 1
     - At edge 4 A misses and C, written in word 0 only, leaves way 0 for
       entry 1. C never wrote word 1, and entry 0 still waits for that row,
       so the update is marked to capture A's old word 1 into entry 0 in
       place of C's lowest written word
   * - 3
     - A word 0
     - At edge 5 word 0 of the new A is unwritten. Entry 0 still needs row
       (way 0, word 0), because C's capture lands on this edge, and entry 1
       needs it for C. Two entries are marked and the assertion fires

With both entries marked, the data stay right. The capture reaches entry 0
after C's capture has filled that word, so it is dropped there, and entry 1
stores C's word 0, which is what it needs. The run with
``MARK_EVERY_WAITING_ENTRY`` set passed every data check.

From three ways up the case cannot occur. The older entry needs the row only
until the first write of the row by the next line of the way, whose capture
lands 3 edges after that write passed B1. The newer entry exists only once
that line has been evicted, which takes at least ``WAYS`` edges after its last
touch, so the next update that could be marked for the row passes B1 at least
``WAYS + 1`` edges after the first write, after its capture has landed. The
run at three ways and three entries reaches two entries from one way and
agrees. The RTL's rule therefore keeps every capture apart at 3 to 6 ways,
and its assertion fires only at 2 ways, which ``WAYS`` does not allow. The
bench cannot run at 2 ways, so the trace is no testbench case.

At five ways, the built count, four updates cannot reach two entries of one
way, because the true LRU makes a way the oldest again only after the four
other ways have been touched, and that run fails on two cover properties.
The lowest-word capture needs a line allocated in the run to be evicted
again, which is out of reach for the same reason. Before the lowest-word
capture was added, the search with six updates and one value reached two
entries of one way (cover ``two eviction entries from one way``, 32,256
times) and every entry busy, and passed every check: no error, the RTL's
assertion never fired, and every state drained. Its cover ``two entries
marked by one update`` is true in every state by construction when only one
entry is marked, so its count (equal to the states) says nothing.

Each of these faults was planted once in a scratch copy, which is not kept.
The first seven rows were run before the lowest-word capture was added, the
next three on 4 threads after it, and the last six on 4 threads after the
line capture was added.

.. list-table::
   :header-rows: 1

   * - Fault
     - Size
     - Result
   * - No mark for a later update
     - 2 ways, 2 entries, 4 updates
     - four cover properties missed, no data error
   * - No mark for a later update
     - 2 ways, 3 entries, 4 updates
     - ``evicted word differs from the reference``
   * - Settle count 1
     - 2 ways, 2 entries, 4 updates
     - ``evicted word differs from the reference``
   * - Settle count 2
     - 2 ways, 2 entries, 4 updates
     - passes (1,610,424 states)
   * - Settle count 0
     - 3 ways, 2 entries, 4 updates
     - passes (4,904,440 states)
   * - Capture stored without the need bit (first capture wins dropped)
     - 2 ways, 2 entries, 5 updates
     - no error in the search (13.9 million states)
   * - Drain bound of 6 edges
     - 2 ways, 2 entries, 4 updates
     - the drain check fails
   * - Lowest-word capture reads the update's own row
     - 2 ways, 2 entries, 4 updates
     - ``evicted word differs from the reference`` (4 s)
   * - Lowest-word capture compared for forwarding at the update's own row
     - 2 ways, 2 entries, 4 updates
     - ``evicted word differs from the reference`` (26 s)
   * - Allocating update captures at its own word only
     - 2 ways, 2 entries, 4 updates
     - cover ``allocating update captures the victim's lowest written word``
       missed, no data error (1,593,804 states)
   * - Line capture takes the lowest entry with a word to read in any way
     - ``2-2-2-4-2-one-drain`` and ``2-4-2-3-2-one-drain``
     - ``evicted word differs from the reference`` (8 s and 25 s)
   * - Line capture also by an update whose own word is written
     - ``2-2-2-4-2-one-drain`` and ``2-4-2-3-2-one-drain``
     - ``merged word differs from the reference`` (under 1 s)
   * - Mark leaves the unread bit set
     - ``2-2-2-4-2-one-drain`` and ``2-4-2-3-2-one-drain``
     - ``a read-out lands on a word that is still needed`` fails (under 1 s)
   * - Mark leaves the unread bit set, read-out invariants off
     - ``2-2-2-4-2-one-drain``
     - passes (1,608,288 states)
   * - Mark leaves the unread bit set, read-out invariants off
     - ``2-4-2-4-2-one-drain``
     - passes (35,371,092 states, 1,148 s)
   * - Line capture picks the lowest needed word, read or marked
     - ``2-4-2-4-2-one-drain``
     - passes (33,379,532 states, 1,111 s)

The settle count matters only at 2 ways. At three ways the allocating
update's own read holds the way's port on the first edge after allocation
(an update that takes an entry is always marked, so it always reads),
so even a read-out issued as early as possible samples the macro after the
victim's last write. A second capture of one word always carries the same
old value as the first, because no write of that row can come between them,
so dropping first-capture-wins changed nothing. A lowest-word capture that
reads the update's own row stores stale data. One that captures at the
update's own word is dropped by the need bit, and the read-out then fetches
the word, so only the cover shows it. The testbench catches the missing mark
at five ways (``test=evict_pressure`` fails on a copy of the RTL with the
mark removed).

A line capture for an entry of another way stores a word of the wrong way, and
one made by an update that merges feeds the merge the wrong row, so the data
checks catch both. The unread clearing is not needed for the data. Without
it a read-out or a second capture fetches a word that is already on its way,
and first-capture-wins keeps the right value, so only the read-out invariants
show the fault. A line capture that picks a word already read or marked is
dropped in the same way and costs a capture without a data error. The model
checks what lands in the entries and not how many reads a victim takes, so
it cannot show a rule that captures less than the RTL's.

Cases for the testbench
-----------------------

Each counterexample is a directed case for the testbench. The pipeline cases
start with two lines resident and fully written. Every case checks the value
of every evicted word and of every L2 word after a final flush.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Found by
   * - Way evicted twice within three updates
     - C word 0 (miss, evicts A from way 0), B hit, idle, A word 0 (miss,
       evicts C from way 0). With 3 ways, hits on the two other ways take the
       place of B and the idle cycle
     - literal capture rule
   * - Second capture of one row
     - C word 1 (miss, evicts A), C word 0, two idle cycles, C word 0 again,
       two idle cycles, A word 1 (miss, evicts B into the entry A just left)
     - literal capture rule
   * - Merge from B6
     - A word 1, A word 0, A word 1 on consecutive cycles, with the first
       value below the third
     - planted fault, forwarding from the write register only
   * - Read-out after the victim's last write
     - B word 0, A word 0, C word 1 (miss, evicts B) on consecutive cycles,
       then idle
     - planted fault, read-out 2 edges after allocation
   * - Credit with an entry busy
     - Updates to three lines of one set back to back, so the third evicts a
       written line, with ``evc_ready`` low. ``upd_credit`` must stay low while
       the free entries do not cover the outstanding credits
     - planted fault, credit without a free entry
   * - Flush behind a waiting update
     - An update still in the crossbar register when the flush packet reaches
       T6, with credits at the top
     - planted fault, ``ctl_flush`` not waiting for the crossbar
   * - Flush with a half-line stalled at L2
     - One update, a flush on the next beat, ``l2_ready`` low for the last
       half-line. ``req_flush_done`` must wait for it
     - planted fault, ``req_flush_done`` not waiting for the L2 output

Planted faults
--------------

Each model was shown to catch a fault by running a scratch copy under
``build/model/`` with one change. The copies are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Result
   * - Pipeline
     - Merge forwards from the write register only
     - ``merged word differs from the reference``
   * - Pipeline
     - Read-out 2 edges after allocation
     - ``evicted word differs from the reference``
   * - Pipeline
     - Read-out 3 edges after allocation
     - passes (1,395,731 states)
   * - Message
     - Credit returned without a free entry
     - ``no credit is outstanding without a reserved eviction entry`` failed
   * - Message
     - ``ctl_flush`` raised while an update waits at the crossbar
     - ``update received during a flush``
   * - Message
     - ``req_flush_done`` without waiting for the L2 output register
     - ``req_flush_done before every earlier update reached L2``

What was not checked
--------------------

The models were run only at the sizes above. The claimed-bit model was not
run at 3 to 6 ways, and the model of the RTL's rule ran at 3 ways only with
two-word lines and at most three entries, one value and five updates. No
model ran at 16 sets, eight-word lines or the design's six entries, and the
run at 5 ways had two entries, two-word lines, one value and six updates and
was made before the lowest-word and line captures were added. A line capture
is reached only with four-word lines at 2 ways, 2 entries and 4 updates, so
a line capture at 3 ways or with three entries was not checked. Because the model has one set, it does
not show updates to other sets of a victim's way, which merge and hold the
way's read port without capturing for the victim.
The message model has one bank, and the
pipeline model has no flush. Reset, the tag sweep, descriptor writes and the
OR merge were not modelled. Forward progress of a read-out under updates that
use its way on every cycle was not checked, because the pipeline model's
updates are bounded. It depends on the credit loop leaving idle cycles.
