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

Survivors that remain
---------------------

None of these is seen at the ports, for the reason given. No test was
written for them.

============================================  =====================================================================
Survivor                                      Reason
============================================  =====================================================================
bank: ``sweep_dirty`` stuck at 1              A valid line always has a written bit: allocation sets one, and both
                                              sweeps clear valid and written bits together
bank, top: way 2 read enable stuck at 1       Read data are sampled only in the cycle after a read that an update
                                              or a read-out issued, and the extra reads fall in other cycles
bank: need bit ignored at capture             The need bit is cleared between marking and capture only by a
                                              read-out issued earlier, which returns the same victim word
bank, top: one line's valid bit left set      The line stays valid but clean, and a later update starts from the
by a sweep                                    identity as a new line would. Only which line is evicted when changes,
                                              which the specification leaves free
top: one set's age reset loses priority       In the mutated netlist the sweep still writes the reset value to the
over a touch                                  set's ages; only a touch of the set in the same cycle would now win,
                                              and no update reaches the tag stage during the sweep
top: ages reset on other sweep cycles         The set's ages still end at the reset value when the sweep ends
top: coalescer entry 11 loaded every cycle    Entry 11 changes outside a write only while it is invalid, because a
                                              waiting beat places at most 8 words, in entries 0 to 7
top: ``upd_op`` register loaded every cycle   The bank reads ``upd_op`` only with ``upd_valid``
============================================  =====================================================================

These arguments were made by reading the RTL. None was proved by a tool.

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
