Proofs of the top's surviving mutants
=====================================

The top's bench catches 25 of the 30 mutants drawn over all modules, against a bar of 26.
Sign-off replaces a mutant that a proof shows changes no output, but on this top its proof left
all five survivors undecided. Earlier runs of the equivalence checker on the whole top, with
registers that lose their reset starting at a fixed value, ended undecided after 430 to 650 s
(``cdm_top_08_wide_topmetal2``). ``make mutant-proofs`` now proves four of the five on small
regions, from reset, with a register that no reset sets allowed any value once the reset has
been seen.

Each region is the module that holds the mutation, grown through its readers until they mask
it. Its other inputs are free, so equality at the region's outputs under every input sequence
implies equality at the top's ports. The golden is the unmutated region's RTL and the candidate
the mutated region after synthesis.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Region
     - Why the difference stops there
   * - 5, ``ret_pair_q`` never reset
     - ``top_partition_receive`` with ``cdm_merger``
     - both readers take it with ``ret_valid_q``, which is reset
   * - 6, ``entry_valid`` never reset
     - ``matcher_check``
     - it counts only with ``check_tag.valid``, which rises two edges after a read, when it has
       been loaded again
   * - 8, the merger's ``below_left`` test stuck at 0
     - ``cdm_merger``
     - it changes only the clear flag of an absent entry, which readers take with its valid bit
   * - 15, ``match_abort`` never reset
     - the pixel reset synchronizer, ``top_registers``, the matcher clock gate and ``cdm_matcher``
     - it differs only while the synchronized reset holds the matcher in reset, and the
       synchronizer's two edges load it with 0 before that reset ends

Each region is also compared with itself, which must prove equal, and with a mutant of the draw
that the bench catches, which must differ. Made at commit 5d0af08 with ``make mutant-proofs
THREADS=4`` in 98 s:

.. code-block:: text

   unmutated                          receive  proved equal       1 s  expected
   cdm_top_ret_pair_unreset           receive  proved equal       3 s  expected
   cdm_top_merger_column_valid        receive  not equal         10 s  expected
   unmutated                          check    proved equal       0 s  expected
   cdm_top_entry_valid_unreset        check    proved equal       1 s  expected
   cdm_top_check_passed_first_high    check    not equal          0 s  expected
   unmutated                          merger   proved equal       1 s  expected
   cdm_top_merger_below_left          merger   proved equal      33 s  expected
   cdm_top_merger_column_valid        merger   not equal         11 s  expected
   unmutated                          matcher  proved equal       3 s  expected
   cdm_top_match_abort_unreset        matcher  proved equal      12 s  expected
   cdm_top_list_hit_low               matcher  not equal          4 s  expected

The target was seen to fail on bad input. With the survivor-6 patch replaced by the caught
mutant 93 it printed ``cdm_top_entry_valid_unreset  check  not equal  1 s  FAIL, expected
proved equal`` and stopped with an error, a budget of 3 s on survivor 8 gave ``undecided, exit
2 ... FAIL``, and an overall limit of 5 s stopped the target with an error.

Limits of the proofs
--------------------

Survivor 15 is proved with ``scan_mode`` held low, and with no register loading at the edge
that ends a synchronized clear, as the removal check ensures. Scan mode is not covered. There
the reset bypasses the synchronizer, and a stale abort can give the idle matcher one more edge,
which moves only its memory addresses while their read enables are low. Without the second
setting the region proved undecided after 121 to 829 s, and with ``top_memories`` added after
841 s.

Survivor 24, the second stage of ``u_voter3``'s reset synchronizer without a reset, is not
proved. With ``rst_pix_n`` asserted while the clock is stopped, the stage keeps partition 3 in
reset until the first edge after the clock starts, while the top is still held for its own two
synchronizer edges. The top's receiving registers reload the partition's outputs before any
reader leaves reset, and any SRAM word written in that edge is erased by the clear sweep that
follows every ``rst_pix_n``. No small region holds that sweep, so the argument stands alone.

The pending row ``cdm_top:mutants`` now starts with ``tool:`` and names these proofs. The bench
still counts 25 of 30, and the release bars, which allow no open item, are not met.
