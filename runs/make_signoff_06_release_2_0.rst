Release 2.0 from a clean checkout
=================================

Release 2.0 is commit 7c2b891, the twelve-bin derivative: three radius bins per partition, 20
SRAMs and release 1.1's matcher, with the mends of the partitions' pass start and of the
detection list's handovers (``cdm_voter_3bin_03_pixel_drain``, ``cdm_top_3bin_04_handover_mends``).

The commit was cloned beside the locked limits into an empty folder, with an empty build folder
under ``/var/cache``, and built with ``make signoff THREADS=8``, then ``make handoff THREADS=8``
and ``make top-xcheck``. HOME was the session's own, not an empty one. ``make signoff`` ended with
exit 0 after 3,731 s. It rebuilt both levels to the same ``final.def`` as the working build of
those two runs (md5 ``ed36b596`` for the partition, ``34879bcd`` for the top), and every figure
below equals theirs.

.. code-block:: text

   SIGNOFF PASS cdm_voter_3bin: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cdm_top_3bin: 32 passed; not applicable: frozen, rebuilt
   chain 0: 2567 flops, 65 bits compared after 2567 shifts          (partition, chain 1 alike)
   chain 0: 2567 flops, 461 bits compared after 2567 shifts         (top, chains 1 to 7 alike)
   chain 8: 2962 flops, 66 bits compared after 2962 shifts
   chain 9: 2963 flops, 65 bits compared after 2963 shifts
   chain 10: 140 flops, 2888 bits compared after 140 shifts
   SCAN PASS
   pass: setup func slow_1p08V_125C: worst slack 0.092 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.058 ns, total negative 0.000 ns
   pass: setup shift slow_1p08V_125C: worst slack 0.912 ns, total negative 0.000 ns
   pass: hold shift fast_1p32V_m40C: worst slack 0.058 ns, total negative 0.000 ns
   pass: clk_pix insertion delay 3.229 ns at u_voter2/g_bin[1].u_retire.window_upper[25]$_DFFE_PP0P_/CLK, func slow_1p08V_125C (limit 5.1 ns)
   pass: clk_pix skew 0.406 ns from u_match_path.entries[2][15]$_DFFE_PP_/CLK to u_voter2/g_bin[1].u_retire.window_upper[25]$_DFFE_PP0P_/CLK, func slow_1p08V_125C (limit 0.7 ns)
   pass: u_voter3 VDD: 2.97 mV at its pins + 0.43 mV inside = 3.40 mV at the measured power, 4.25 mV at 1.25 times it (limit 24 mV)
   IR SUM PASS
   21 cases, 0 missed, 0 bus errors
   BIST FAULTS PASS
   exit 0 after 3731 s
   14901 pixel-clock checks, 6479 apb-clock checks, 18 transfers, 0 unknowns
   XCHECK PASS

The IR line is one of eight, the worst, without its coordinates; the last two lines are those of
``make top-xcheck``. The lock check ran in both sign-off runs, since the locked limits stood beside
the clone, and the record check compared every figure with ``runs/signoff.csv`` of the commit.

Hand-off
--------

``make handoff THREADS=8`` ended with exit 0 after 338 s and wrote 130 files to
``build/handoff_3bin/``. Its manifest names the commit and a clean tree:

.. code-block:: text

   commit 7c2b891778d63de6b28f24cf1582082db1b5f6dc
   dirty no
   files 130, 666274927 bytes

The top's supply taps carry, under the power virus at 141.28 mW:

.. list-table::
   :header-rows: 1

   * - Tap
     - Place (um)
     - VDD current
     - VSS current
   * - north, west
     - x = 655.41
     - 23.37 mA (19.9%)
     - 24.65 mA (20.9%)
   * - north, middle
     - x = 1,965.84
     - 19.07 mA (16.2%)
     - 18.25 mA (15.5%)
   * - north, east
     - x = 3,276.27
     - 19.42 mA (16.5%)
     - 18.18 mA (15.4%)
   * - south, west
     - x = 982.92
     - 29.67 mA (25.2%)
     - 30.76 mA (26.1%)
   * - south, east
     - x = 2,948.76
     - 26.19 mA (22.2%)
     - 25.89 mA (22.0%)

Release bars
------------

On the same build, with their own output folders and four cores each, run beside the top's sign-off
of ``make signoff``:

.. code-block:: text

   signoff run signoff/cdm_voter_3bin.toml --release
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cdm_voter_3bin: 31 passed; not applicable: frozen, rebuilt, levels
   signoff run signoff/cdm_top_3bin.toml --release
   PASS  mutants      2 of 2 items passed, 1886 s
   PASS  faults       7 of 7 items passed, 232 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cdm_top_3bin: 32 passed; not applicable: frozen, rebuilt

Both levels pass the release bars, which allow no open item, so release 2.0 is signed off: one
clean-checkout ``make signoff`` gave SIGNOFF PASS at every level, and the project's own checks
passed. The partition's release run took 640 s and the top's 2,125 s.

Stages and their time
---------------------

Taken from the dates of each part's last file in the build folder. The top's sign-off ran on four
cores beside both release-bar runs.

.. list-table::
   :header-rows: 1

   * - Part of ``make signoff``
     - Wall time
   * - partition: flow to GDS and views
     - 2 minutes
   * - partition: sign-off
     - 14 minutes
   * - top: flow to GDS and picture
     - 6 minutes
   * - top: sign-off
     - 38 minutes
   * - own checks (scan, flat timing, IR sum, BIST faults)
     - 3 minutes

Not run here: ``make mutant-proofs``, a CI step, which passed in the CI run of this commit (13
steps passed, 865 s), and ``make mutant-reset-proof``, run on the same sources in the working
tree (``cdm_top_3bin_04_handover_mends``). The mutant check passes on its own at both levels, so
neither proof is needed for the verdict.
