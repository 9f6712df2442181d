Release 1.0.1 from a clean checkout
===================================

Release 1.0.1 is commit 5d0af08. It keeps the RTL, the benches' checks, the partition and the
top's floorplan of release 1.0 (commit dfaeca6), and changes the top's clock tree and timing
repair (``cdm_top_09_partition_clock_latency``). ``make signoff`` now also runs the proofs of the
top's surviving mutants after the top's sign-off (``mutant_proofs_01``).

The commit was cloned beside the locked limits into an empty folder, with an empty build folder and
an empty HOME, and built with ``make signoff THREADS=8`` and then ``make handoff THREADS=4``.
``make signoff`` ended with exit 0 after 78 minutes. Both levels were routed to the same DEF as the
working build of runs 08 (partition) and 09 (top), byte for byte, and every figure below equals
those runs.

.. code-block:: text

   SIGNOFF PASS cdm_voter: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN cdm_top (not signed off): 31 passed; open: mutants; not applicable: frozen, rebuilt
   cdm_top_ret_pair_unreset           receive  proved equal       1 s  expected
   cdm_top_entry_valid_unreset        check    proved equal       0 s  expected
   cdm_top_merger_below_left          merger   proved equal      21 s  expected
   cdm_top_match_abort_unreset        matcher  proved equal       8 s  expected
   SCAN PASS
   pass: setup func slow_1p08V_125C: worst slack 0.458 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.055 ns, total negative 0.000 ns
   pass: clk_pix skew 0.556 ns from u_voter3/g_bin[0].u_accumulate.u_memory.u_macro/A_CLK to u_voter1/u_bist.table_data[17]$_DFF_PP0_/CLK, func slow_1p08V_125C (limit 0.7 ns)
   pass: u_voter3 VSS: 6.02 mV at its pins + 0.40 mV inside = 6.42 mV at the measured power, 8.02 mV at 1.25 times it (limit 24 mV)
   IR SUM PASS
   BIST FAULTS PASS
   make signoff exit 0 after 4666 s

The controls of the proofs (each region against itself, and a caught mutant in each region) came
out as expected.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - ``cdm_voter``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - ``cdm_top``
     - SIGNOFF OPEN, 31 passed, mutants open
     - SIGNOFF OPEN, 31 passed, mutants open as a tool row
   * - top mutants
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20; survivors 5, 6, 8, 15 proved equal, 24 argued
   * - top setup and hold, by level
     - +0.331 ns, +0.041 ns
     - +0.459 ns, +0.055 ns
   * - flat setup and hold
     - +0.270 ns, +0.041 ns
     - +0.458 ns, +0.055 ns
   * - flat insertion and skew
     - 2.799 ns, 0.638 ns
     - 2.783 ns, 0.556 ns
   * - top IR drop, worst rail
     - 0.500%
     - 0.502%
   * - summed drop at 1.25 times the power
     - 8.00 mV (``u_voter3``, VSS)
     - 8.02 mV (``u_voter3``, VSS)
   * - top power under the virus
     - 112.6 mW
     - 113.6 mW
   * - kit's extra DRC rules on the top
     - not run at sign-off; 0 markers by ``make top-extra-rules``
     - not run at sign-off; 0 markers by ``make top-extra-rules`` on the same DEF
   * - ``make signoff`` wall time
     - 67 and 42 minutes
     - 78 minutes

``make handoff`` took 8 minutes and collected 130 files, 589 MB, with the manifest naming commit
5d0af08 and a clean tree. The layer shares of the hand-off equal those in the integration notes
(TopMetal2 66.1%, TopMetal1 17.1% of the die).

The top's DRC in ``make signoff`` ran the kit's main rules only, and density was not checked,
since the block is not filled. On the same build, ``signoff run signoff/cdm_voter.toml --release``
gave ``SIGNOFF PASS cdm_voter: 31 passed``. The top's release run was not made, since the release
bars allow no open item and its mutant row is open.
