Mutants and coverage
====================

The sign-off command's mutant and coverage checks were run at both levels
with ``--only mutants,coverage`` (default draw), before and after the bench
gained the cases below. The "before" figures of the bank come from the bench
at four ways, those after from five ways, so the draws differ.

=========  ==================  ======================  ==========================
Level      Mutants, all        Mutants, control logic  Lines / branches covered
=========  ==================  ======================  ==========================
bank       25 of 30 (fail)     16 of 20                100% / 100%
  after    28 of 30            18 of 20                100% / 100%
top        24 of 30 (fail)     13 of 20 (fail)         99.6% / 99.3%
  after    29 of 30            15 of 20                99.6% / 99.3%
=========  ==================  ======================  ==========================

Cases added to answer survivors: two frames on one map with the map cleared
in L2 between the flushes (a line that a flush leaves valid, or a tag bit lost
in the flush sweep), victim capture in every bank with a distinct mip in each
word (a capture stored into the neighbouring word), six back-to-back victims
on one way, waves with all 16 or 32 words in one bank, resets at each of 16
cycles after a flush beat, and a descriptor write cut off by reset.

The eviction read-out mend (top-signoff-17) changed the RTL and so the draw
at both levels. Of the new draw, a read-out issued beside an update of its
way (bank), a later update that no longer captures for a waiting entry and
the lowest-word capture taken while an older entry waits for its row (top)
first survived. The later phases of ``test=isolated_miss`` were written for
them and catch all three. In bank-signoff-16 the bank then kept 29 of 30 and
18 of 20, with 100% of lines and branches; in top-signoff-17 the top kept 29
of 30 (three more proved equivalent by the command) and 15 of 20, with 99.6%
of lines and 99.4% of branches. The command named these survivors:

======  ===================================================================
Level   Survivor (the command's wording, shortened)
======  ===================================================================
bank    17: ``|written_q[s][w]`` stuck at 1 in ``sweep_dirty``
bank    96: bit 4 of ``entry_need_q[e]`` stuck at 1 in ``capture_hit``
bank    100: ``line_write[12]`` inverted in the valid bits' clear
top     32: ``u_bank1.u_tags.row_reset[8]`` stuck at 0 in the ages' reset
top     94: ``u_bank0.u_tags.line_write[20]`` stuck at 1 in the valid bits'
        clear
top     99: the fill condition of ``u_coalesce.fill_data_q`` stuck at 1
top     102: ``u_bank0`` way 2 read enable stuck at 1
top     108: ``u_bank2.u_tags.sweep_select_q[2]`` inverted in the ages' reset
top     109: ``u_xbar.send[0]`` stuck at 1 as the op register's load
======  ===================================================================

Each is of a kind that a row below argues, and those arguments were written
for the earlier draw. Two of these differ from the mutant that their row
names, and were not argued again: survivor 100 inverts a line's clear where
the row's mutant held it, and survivor 99 loads every coalescer entry's
word where the row's mutant loaded entry 11 only.

Survivors that remain
---------------------

None of these is seen at the ports, for the reason given. No test was
written for them, because a test cannot tell them from the design. The
reasons were first argued by reading the RTL. The design property that each
reason rests on was later put to a formal proof on the unmodified RTL (``make
formal``, run formal-1, below).

============================================  ==================================================  ========================
Survivor                                      Reason                                              Formal job, result
============================================  ==================================================  ========================
bank: ``sweep_dirty`` stuck at 1              A valid line always has a written bit, because      ``written``: proved
                                              allocation sets one and both sweeps clear valid
                                              and written bits together
bank, top: way 2 read enable stuck at 1       Read data are used only in the cycle after a read   ``bank_read``: proved
                                              that an update or a read-out issued, and the
                                              extra reads fall in other cycles
bank: need bit ignored at capture             The need bit is cleared between marking and         ``bank_capture``: 35
                                              capture only by a read-out issued earlier, which    cycles after reset only,
                                              returns the same victim word                        not proved
bank, top: one line's valid bit left set      The line stays valid but clean, and a later         ``evict``: proved for
by a sweep                                    update starts from the identity as a new line       the part stated
                                              would. Only which line is evicted when changes,
                                              which the specification leaves free
top: one set's age reset loses priority       In the mutated netlist the sweep still writes the   ``credits``: proved at
over a touch                                  reset value to the set's ages. Only a touch of      the bank
                                              the set in the same cycle would now win, and no
                                              update reaches the tag stage during the sweep
top: ages reset on other sweep cycles         The set's ages still end at the reset value when    ``ages``: proved
                                              the sweep ends
top: coalescer entry 11 loaded every cycle    Entry 11 changes outside a write only while it is   ``coalesce``: proved
                                              invalid, because a waiting beat places at most 8
                                              words, in entries 0 to 7
top: ``upd_op`` register loaded every cycle   The crossbar loads the op with every update it      ``xbar``: proved;
                                              sends, so ``upd_op`` is right whenever              ``bank_op``: undecided
                                              ``upd_valid`` is high, and the bank's stages take
                                              the stale op in other cycles only while they are
                                              not valid
============================================  ==================================================  ========================

Formal jobs
-----------

Each job is a SymbiYosys proof by k-induction, with the macros' read data
left free unless stated, reset low in the first cycle and the interface
specification's rules as assumptions where a job needs them. Every job also
runs on a copy of the RTL broken on purpose by a committed script, and must
fail there. The tag unit's jobs have a cover run each, which shows that the
state they talk about is reached. The jobs, their assumptions and their
broken copies are described beside them, in ``formal/``.

=============  ==================  ===============================================================  ============================
Job            Unit                Property proved                                                  Broken copy
=============  ==================  ===============================================================  ============================
written        tag unit            Every valid line of a set that the tag sweep has passed has a    fails at step 3
                                   written bit
ages           tag unit            Every set's ages are all ones in the first cycle after the tag   fails at step 16
                                   sweep
evict          tag unit            No line is offered for eviction without a written bit            fails at step 20
credits        bank                No update is in the tag stage during the tag sweep, when the     fails at step 5
                                   top keeps the credit rule
bank_read      bank                Way 2's read data are used only in the cycle after its read      fails at step 6
                                   enable was high
coalesce       coalescer           Entry 11, valid and not loaded, keeps its word (with the rank    fails at step 5
               (two jobs)          bound of new words proved in a job of its own)
xbar           crossbar            ``upd_valid`` of a bank is high only after ``send`` loaded the   fails at step 4
                                   op with it
bank_op        two banks           Banks given different ``upd_op`` while ``upd_valid`` is low     not caught (6 steps)
                                   agree on every output: undecided
bank_capture   bank                A capture into a word whose need bit is clear brings the word    not caught (32 steps)
                                   the entry holds: bounded to 35 cycles
=============  ==================  ===============================================================  ============================

``make formal`` fails, because two jobs are open:

- ``bank_op`` is undecided. Its induction fails on the comparison of the
  stored entry words of the two banks, and the invariant that ties each
  entry word to its macro row was not found. The first update reaches the
  bank's B0 stage about 22 cycles after reset, so the 6-step base case
  covers no update either. The first reading of this survivor, that the
  bank reads ``upd_op`` only with ``upd_valid``, was wrong: the pipeline's
  op registers (``b0_op_q`` to ``b3_op_q``) load in every cycle, so a stale
  op does reach stages that are not valid. That they are then ignored
  rests on reading the RTL.
- ``bank_capture`` is a bounded check, not a proof. It passed every capture
  in steps 0 to 34 after reset, which hold only a few updates, and its
  broken copy (read-out without its settle cycles) was not caught in the 32
  steps that its run reached, so the check has not been seen to fail.

What the proofs lean on, and what they leave out:

- ``credits`` holds only if the top drops its credits at the edge that
  resets the bank. With the top's count cleared one edge earlier, a credit
  returned in the bank's last cycle before reset is kept, and an update
  reaches the tag stage in the second sweep cycle. The interface
  specification (Bank reset) states that both levels reset at the same
  edge. The crossbar's side of the credit rule was read, not proved.
- ``coalesce`` assumes that wave beats arrive numbered 0 to 3 in order
  (Interface specification, Packets), and that an empty or flush beat keeps
  no lane from the second cycle after reset, which comes from the decode
  RTL and was not proved on it. Without the beat order, a beat 1 after a
  beat 3 changes entry 11 while it is valid and not loaded.
- For the valid-bit mutants, the jobs show that the mutant leaves a valid
  line with no written bit (``written`` fails on a copy with the mutant's
  effect) and that such a line is still never evicted (``evict`` passes on
  it). That a later update starts from the identity follows from the
  written bits and was not stated as a property. With this mutant the
  interface specification's rule that all lines are invalid when
  ``ctl_flush_done`` pulses no longer holds inside the bank, though nothing
  at the ports shows it.
- For the ages mutant, a set's ages differ before the sweep reaches it.
  That the outputs reading them are ignored then, without ``b0_valid`` or
  an allocation, was argued from the RTL.
- The proofs are of design properties. None proves a mutant equivalent to
  the design at the ports, and the RTL's own immediate assertions were
  removed from the models, so those are not proved here.

The age-matrix survivor (number 31 of the top's draw, ``row_reset[8]`` of
``u_bank1.u_tags`` stuck at 0) was first read as a set whose ages are never
reset. That would show only from a random start: a set that keeps a cyclic
order from power-up has no oldest way, and a miss there writes no way. The
mutated netlist of the top's sign-off run at commit ``a27dfa0`` shows
otherwise. The reset assignment of that set's ages keeps its own enable, and
the mutant only removes the reset from the enable of the touch that follows
it, so a touch in the same cycle would win. The sweep runs while
``ctl_ready`` is low, when no update is in the tag stage. The mutant bench of
that run was started from random states (``+verilator+rand+reset+2``, seeds 1
to 6) on the workload, eviction-pressure and random cases, with and without
the mutant: all 36 runs passed.

One probe tried a stronger case on the survivors. A scratch copy of the
flush case was given two more passes over one word of every line of the
two-frame map, with the region started again before each pass, mip 0 in the
first and mip 11 in the second, so that a line left valid or written by a
flush would leave the old mip in L2. The mutant benches that CI built at
commit ``a27dfa0`` ran it with each of the ten survivors on, and every run
passed; without a mutant it passed too. In the mutated netlist the
valid-bit mutants set only the valid bit of one line (for example
``u_bank0.u_tags.valid_q[11][0]``) and leave its written bits cleared, which
agrees with the argument above. The copy was not kept, and the bench is
unchanged.

The whole sign-off of the top, top-signoff-4, drew the same mutants and gave
29 of 30 and 15 of 20 (96.7% and 75.0%), with line and branch coverage of
99.6% and 99.4%; its six survivors are the top's rows above. The bank's
whole run, bank-signoff-4, gave 93.3% and 90.0%, and 100% of lines and
branches.
