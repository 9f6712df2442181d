Release 1.0 from a clean checkout
=================================

Commit dfaeca6 was cloned beside the locked limits into an empty folder, with an empty build
folder and an empty HOME, and built with ``make signoff THREADS=8`` and then ``make handoff
THREADS=4``. ``make signoff`` ended with exit 0 after 67 minutes. Both record checks passed, so
every main figure lies within 2% of runs 08.

.. code-block:: text

   SIGNOFF PASS cdm_voter: 31 passed; not applicable: frozen, rebuilt, levels
   OPEN  mutants      1 of 2 items passed, 2040 s
   SIGNOFF OPEN cdm_top (not signed off): 31 passed; open: mutants; not applicable: frozen, rebuilt
   SCAN PASS
   pass: setup func slow_1p08V_125C: worst slack 0.270 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.041 ns, total negative 0.000 ns
   pass: clk_pix skew 0.638 ns from u_voter0/g_bin[0].u_accumulate.u_memory.u_macro/A_CLK to u_merger.tail_data[21]$_DFFE_PP0P_/CLK, func slow_1p08V_125C (limit 0.7 ns)
   pass: u_voter3 VSS: 6.00 mV at its pins + 0.40 mV inside = 6.40 mV at the measured power, 8.00 mV at 1.25 times it (limit 24 mV)
   BIST FAULTS PASS

``make handoff`` took 2 minutes and collected 129 files, 589 MB, with the manifest naming
commit dfaeca6 and a clean tree.

On the same build, ``signoff run signoff/cdm_voter.toml --release`` gave
``SIGNOFF PASS cdm_voter: 31 passed``. The top's release run failed on its mutant score alone,
since the release bars allow no open item:

.. code-block:: text

   SIGNOFF FAIL cdm_top (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt

CI (``.ci/run`` on a clean clone with an empty HOME) passed at the same commit, 10 steps in
802 s.

Second clean checkout
---------------------

A second clean checkout of dfaeca6, beside the locked limits and with an empty build folder and
HOME, was built with ``make signoff THREADS=8`` on another run of the same machine kind. It ended
with exit 0 after 42 minutes and gave the same verdicts and figures as the first.

.. list-table::
   :header-rows: 1

   * - Figure
     - First checkout
     - Second checkout
   * - ``cdm_voter``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - ``cdm_top``
     - SIGNOFF OPEN, 31 passed, mutants open
     - SIGNOFF OPEN, 31 passed, mutants open
   * - top mutants, survivors of the draw
     - 25 of 30; 5, 6, 8, 15, 24
     - 25 of 30; 5, 6, 8, 15, 24
   * - flat setup and hold
     - +0.270 ns, +0.041 ns
     - +0.270 ns, +0.041 ns
   * - flat insertion and skew
     - 2.799 ns, 0.638 ns
     - 2.799 ns, 0.638 ns
   * - summed drop at 1.25 times the power
     - 8.00 mV (``u_voter3``, VSS)
     - 8.00 mV (``u_voter3``, VSS)
   * - scan, IR sum, BIST faults
     - pass
     - pass
   * - wall time
     - 67 minutes
     - 42 minutes

In both, the top's DRC ran the kit's main rules only (``extra_rules = false`` in the top's
sign-off configuration), and density was not checked, since the block is not filled.

