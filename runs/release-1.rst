release-1: the sign-off command's release bars
==============================================

The sign-off command has a release mode, ``signoff run CONFIG --release``,
in which nothing may be open: no row of ``signoff/pending`` may stand. It
had not been run on the design before. It was run at both levels, first on
the hand-off version, the ECO, and then on the frozen version, in the clean
checkout of top-signoff-15 brought to commit ``edca6cc`` (records only since
``a27dfa0``, so its databases stood):

.. code-block:: sh

   signoff run signoff/sfw_bank_eco.toml --release -j 8 --out build/signoff/release-sfw_bank_eco
   signoff run signoff/almond_sfw_eco.toml --release -j 4 --out build/signoff/release-almond_sfw_eco
   signoff run signoff/sfw_bank.toml --release -j 8 --out build/signoff/release-sfw_bank
   signoff run signoff/almond_sfw.toml --release -j 8 --out build/signoff/release-almond_sfw

The ECO's top ran on 4 threads because a model check shared the machine
(see Protocol model check, The RTL's capture rule); the frozen top ran alone.

======================  =====================  ==========================================
Run                     Level                  Verdict
======================  =====================  ==========================================
bank-eco-release-1      ``sfw_bank_eco``       ``SIGNOFF PASS``, 30 passed; not
                                               applicable: antenna, rebuilt, levels,
                                               faults; 575 s
top-eco-release-1       ``almond_sfw_eco``     ``SIGNOFF PASS``, 32 passed; not
                                               applicable: antenna, rebuilt; 5,602 s
bank-release-1          ``sfw_bank``           ``SIGNOFF PASS``, 28 passed; not
                                               applicable: frozen, antenna, rebuilt,
                                               levels, goals, faults; about 10 min
top-release-1           ``almond_sfw``         ``SIGNOFF PASS``, 31 passed; not
                                               applicable: frozen, antenna, rebuilt;
                                               2,956 s
======================  =====================  ==========================================

All four reports give ``"release": true`` and an empty ``not_run`` list,
under signoff 1.6d. The ECO's checks and their item counts equal those of
bank-eco-signoff-7 and top-eco-signoff-8, except ``record``, which compared
15 figures at each level with ``runs/signoff.csv`` and passed, where those
runs wrote the file (``--record``). The figures are unchanged: bank setup
+38.6 ps and hold +12.1 ps, top setup +39.7 ps and hold +11.2 ps, top
power 239.7 mW, mutants 29 of 30 and 15 of 20 at the top, lines 99.6% and
branches 99.4%. The frozen version's slacks are the same to 0.01 ps.
