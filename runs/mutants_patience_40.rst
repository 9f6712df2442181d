Mutant runs of the released tops at patience 40
===============================================

Every earlier mutant run of the tops had ``patience = 3``, and left the same five survivors
undecided. The command's help says that patience multiplies every tool's time-out on a
large design, so both released tops were run again with ``--only mutants`` at
``patience = 40`` (commit f310eba, from a clone of it, the top's run and the ECO's side by
side on three cores each).

.. code-block:: text

   cdm_top      OPEN  mutants  1 of 2 items passed, 1288 s
                fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   cdm_top_eco  OPEN  mutants  1 of 2 items passed, 1580 s
                fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The survivors are those of every earlier run: 5, 6, 8, 15 and 24 on release 1.0.1, and
6, 7, 9, 15 and 24 on release 1.1. Each survivor's proof runs under a CPU limit, which the
command sets on its proof scripts. That limit did not move with patience.

.. list-table::
   :header-rows: 1

   * - Proof of a survivor
     - Patience 3 (release 1.0.1, earlier run)
     - Patience 40
   * - equal outputs from a start of zeros
     - 20 s of CPU
     - 20 s of CPU
   * - set-aside analysis
     - 31 s of CPU
     - 31 s of CPU

The equal-outputs proofs of survivors 5, 6, 8, 15 and 24 ended at that limit with no
answer at both settings. The set-aside analysis of survivor 24 found a difference in its
second frame (in 1.5 s), so that survivor is not one that the command sets aside. Patience
therefore does not reach the mutant proofs, and no setting of it gives a survivor's proof
more than about half a minute. Both rows in ``signoff/pending`` keep their ``tool:`` reason
and name this attempt, and neither release is signed off. The whole sign-off and
``--release`` were not run again, since the mutant score did not change.
