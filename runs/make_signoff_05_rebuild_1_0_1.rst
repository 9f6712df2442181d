Release 1.0.1 rebuilt from its commit
=====================================

From the twelve-bin derivative on, the base product's releases are built from their own commits
(README, section Releases). Release 1.0.1 was rebuilt that way, as a new user would: a fresh
clone of the repository, ``git checkout 5d0af08``, an empty build folder, an empty HOME, and
``make signoff THREADS=4`` on four cores. No locked limits stood beside the clone, so the sign-off
command's lock check was not applicable there. Everything else ran as at the release.

``make signoff`` ended with exit 0 after 5,659 s (94 minutes on four threads, against 78 minutes on
eight in ``make_signoff_03_release_1_0_1``). Both levels were routed to the same DEF as the working
build of the release, byte for byte, and the figures equal that run's.

.. code-block:: text

   SIGNOFF PASS cdm_voter: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF OPEN cdm_top (not signed off): 30 passed; open: mutants; not applicable: lock, frozen, rebuilt
   cdm_top_ret_pair_unreset           receive  proved equal       2 s  expected
   cdm_top_entry_valid_unreset        check    proved equal       1 s  expected
   cdm_top_merger_below_left          merger   proved equal      50 s  expected
   cdm_top_match_abort_unreset        matcher  proved equal      12 s  expected
   SCAN PASS
   pass: setup func slow_1p08V_125C: worst slack 0.458 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.055 ns, total negative 0.000 ns
   pass: clk_pix skew 0.556 ns from u_voter3/g_bin[0].u_accumulate.u_memory.u_macro/A_CLK to u_voter1/u_bist.table_data[17]$_DFF_PP0_/CLK, func slow_1p08V_125C (limit 0.7 ns)
   pass: u_voter3 VSS: 6.02 mV at its pins + 0.40 mV inside = 6.42 mV at the measured power, 8.02 mV at 1.25 times it (limit 24 mV)
   IR SUM PASS
   BIST FAULTS PASS
   make signoff exit 0 after 5659 s

The top's mutant item stays open on its ``tool:`` row, as at the release (run
``mutants_patience_40``). The hand-off views were not collected in this run, and release 1.1's
rebuild from its own commit is run ``make_signoff_04_release_1_1``.
