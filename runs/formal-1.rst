formal-1: the mutant survivors' properties by formal proof
=========================================================

The ten mutants that survive the testbench at both levels were argued, by
reading the RTL, to be invisible at the ports (``runs/mutants.rst``). This
run put the design property behind each argument to a SymbiYosys proof on
the unmodified RTL, with ``make formal`` at commit ``d2bf282`` in the main
checkout. The call took 3,452 s on one solver thread at a time, beside the
clean ``make signoff`` of top-signoff-16, and ended with status 2, because
two jobs are open.

Tag unit and credit rule (``formal/bank_tags``, k-induction with Yices, base
case of 24 steps):

===========  =====  =====  ======================================
Job          Proof  Cover  Broken copy
===========  =====  =====  ======================================
written      12 s   5 s    fails, 5 s
ages         6 s    6 s    fails, 8 s
evict        21 s   6 s    fails, 16 s
credits      16 s   16 s   fails, 9 s
valid_left                 ``written`` fails (7 s), ``evict`` passes
                           (21 s)
===========  =====  =====  ======================================

Datapath units (``formal/units``):

=============  ==================================  ======  ===================================
Job            Result on the RTL                   Time    Broken copy
=============  ==================================  ======  ===================================
xbar           PASS, k-induction                   0 s     fails at step 4
coalesce_rank  PASS, k-induction (Z3)              56 s    fails at step 0
coalesce       PASS, k-induction                   5 s     fails at step 5
bank_read      PASS, k-induction                   14 s    fails at step 6
bank_op        UNKNOWN, induction fails at step 5  117 s   UNKNOWN, not caught (78 s)
bank_capture   TIMEOUT in step 35, bounded only    1,501 s TIMEOUT in step 32, not caught
=============  ==================================  ======  ===================================

``bank_op`` is the two-bank comparison for the op pin. Its induction fails
on the stored entry words (``bank_op.sv``, entry data assertion), and the
invariant that ties an entry word to its macro row was not found. The first
update reaches B0 about 22 cycles after reset, so its base case holds no
update. ``bank_capture`` passed steps 0 to 34 and its broken copy was not
caught in steps 0 to 31, so that check has not been seen to fail.

Before this run, moving the reset preamble of every checker into one shared
module changed when the two-bank job armed its checks: it armed on the
first bank's reset alone, and its base case failed in step 1 because the
second bank's flops had not been reset yet. The job now arms once both banks
are in reset, and gives the same undecided result as before the change.

What was not done: no job proves a mutant equivalent to the design at the
ports, and the RTL's own assertions were removed from the models. The
assumptions each job takes from the interface specification are listed
beside the jobs.
