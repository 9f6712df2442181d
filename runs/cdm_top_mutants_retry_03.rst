Base product's top: mutants again on the mended sources
=======================================================

The base product's top, ``signoff/cdm_top.toml`` at two bins, had its mutant check open on a
``tool:`` row: the sign-off command left the five survivors of every earlier draw undecided, and
the bench caught 25 of 30 against a bar of 26 (``mutants_patience_40``,
``cdm_top_mutants_retry_02``). The row was tried again on this source line's RTL and bench after
the mends of 2b166d9 and 6aa8fd3, at commit fa3a052, with the command at version 1.6d:

.. code-block:: text

   signoff run signoff/cdm_top.toml --only mutants -j 8 --out <scratch folder>

   signoff 1.6d: cdm_top (block, ihp-sg13g2)
   PASS  mutants      2 of 2 items passed, 558 s
           note: survivor 6 (all): rtl/top_partition_receive.sv:37: u_partition_receive.ret_pair_q is never reset
           note: survivor 7 (all): rtl/matcher_check.sv:138: u_matcher.u_check.entry_valid is never reset
           note: survivor 9 (all): rtl/cdm_merger.sv:53: '!b.valid || distance > 1 || distance < -1' stuck at 0, in the logic of u_merger.below_left
           note: survivor 23 (all): rtl/cdm_reset_sync.sv:11: u_voter3.u_reset.stage2 is never reset
           note: nothing fails under the pending row cdm_top:mutants in signoff 1.6d: remove the row if its fault is mended
   all:     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw at two bins differs from the one at three (``cdm_top_3bin_04_handover_mends``) in a few
places, but its survivors are the same four, and as there, mutant 15, the abort register without
its reset before the mends, is now ``bist_request`` stuck at 1, which the bench catches. The command still decides none of the four survivors, but
the bench catches 26 of 30, so the check passes and the row ``cdm_top:mutants`` is removed from
``signoff/pending``. Releases 1.0, 1.0.1 and 1.1 are built from their own commits, whose RTL
predates the mends and whose rows stay; their tops stay SIGNOFF OPEN on them.

``make mutant-proofs`` proves survivors 6, 7 and 9 at three bins in CI. Run once at two bins, from
the command line, with ``make mutant-proofs MUTANT_DESIGN=designs/cdm_top.json
MUTANT_PROOFS=<scratch folder> THREADS=4``, it gave every outcome that the target expects: each
unmutated region proved equal to its own synthesis, survivors 6, 7 and 9 proved equal from reset
(1 s, 0 s and 15 s), and the three caught controls not equal. Survivor 23 is argued, as at three
bins; its bounded proof was run at three bins only. The whole sign-off of the base product was
not run, since its layouts are built at its release commits.
