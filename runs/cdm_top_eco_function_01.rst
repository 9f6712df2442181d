Release 1.1 on the testbench, mutants and proofs
================================================

Release 1.1 is release 1.0.1's sources with the patches of ``eco/`` applied by ``make
eco-sources``. The RTL patch carries the matcher rules of the specification, section Matcher
rules of release 1.1. The model and testbench patches were written from the specification
apart from the RTL, and every record of every run agreed with the model.

Figures of the sign-off command's bench check on ``signoff/cdm_top_eco.toml`` at commit
fd513f6 (``--only lock,design,bench,mutants,coverage,goals``), with the four catalog fields of
the ``catalog`` run, and of ``make eco-compare``, which runs the same fields with release 1.0's
rules and catalog on release 1.0.1's RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.0
     - Release 1.1
   * - ``bench_match_rate_pct``, worst of four fields
     - at least 36
     - 25.0
     - 68.8
   * - ``bench_wrong_record_pct``, all four fields
     - at most release 1.0's
     - 21.4 (6 of 28)
     - 5.6 (3 of 54)
   * - ``bench_catalog_loss_pct``, dense catalog of 256
     - at most 6
     - 13.3
     - 2.7 (249 stored, all matched)
   * - ``bench_full_list_match_cycles``, worst list of 256 at 0x80FF
     - at most 327,680
     - 16,869 (random full list)
     - 156,993 (bound 157,768)

The first measured lists broke the specification's first estimate of the matcher's time (a
dense list took 42,496 cycles against 42,252). The bound was rewritten by detection, and every
list that the bench times now meets it: the worst list 156,993 against 157,768, the same list
without a candidate 52,545 against 53,064, the dense list 42,496 against 43,358 and a leaned
list 13,184 against 13,320.

Coverage on the patched sources: 98.9% of lines and 98.1% of branches. The twelve runs took
45 s together, over the command's note of 40 s, which only slows the mutant runs.

Mutants
-------

The first draw caught 24 of 30 over all modules. The new survivor 2, bit 2 of
``tolerance_angle`` stuck at 1 in the sum that ends the angle window, cannot change a record,
because the tolerance check reads the true value, but it adds a column of keys to some
windows. A leaned list whose obtuse corners have fa = 1023, so that fa + 128 is the last code of
a column, now catches it: 13,184 cycles within the bound of 13,320 as patched, 15,360 with the
mutation applied by hand, and the run fails. The second run of the mutant check (1,255 s at
``-j 4``) caught 25 of 30 (83.3%, bar 26) and 17 of 20 in control logic (bar 14). Survivors
6, 7, 9, 15 and 24 are the mutations of release 1.0.1's survivors 5, 6, 8, 15 and 24.

``make eco-mutant-proofs`` reads the same regions from release 1.1's sources, with
``matcher_root.sv`` in the matcher region and new patches for ``matcher_check.sv``, whose lines
moved. In 109 s:

.. code-block:: text

   unmutated                          receive  proved equal       1 s  expected
   cdm_top_ret_pair_unreset           receive  proved equal       2 s  expected
   cdm_top_merger_column_valid        receive  not equal         12 s  expected
   unmutated                          check    proved equal       0 s  expected
   cdm_top_eco_entry_valid_unreset    check    proved equal       1 s  expected
   cdm_top_eco_check_passed_first_high check    not equal          1 s  expected
   unmutated                          merger   proved equal       0 s  expected
   cdm_top_merger_below_left          merger   proved equal      39 s  expected
   cdm_top_merger_column_valid        merger   not equal         11 s  expected
   unmutated                          matcher  proved equal       4 s  expected
   cdm_top_match_abort_unreset        matcher  proved equal      13 s  expected
   cdm_top_list_hit_low               matcher  not equal          5 s  expected

Release 1.0.1's ``make mutant-proofs`` gave the same twelve outcomes after the rules were shared.
Survivor 24 is argued from the clear sweep of every SRAM and not proved, and survivor 15 is
proved with ``scan_mode`` held low. The command still counts 25 of 30, so the row
``cdm_top_eco:mutants`` in ``signoff/pending`` starts with ``tool:``.

The mutant check of sign-off command 1.6d, run again on release 1.0.1 with ``--only mutants``,
left the same five survivors undecided in 928 s (``cdm_top_mutants_retry_01``).

Not run here: gate-level simulation and the layout checks, which need the ECO's database.
