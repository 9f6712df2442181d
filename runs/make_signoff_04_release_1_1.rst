Release 1.1 from a clean checkout
=================================

Release 1.1 is commit 3088d4e. It keeps release 1.0.1 (commit 5d0af08) as it was and adds the
matcher rules of the specification's section Matcher rules of release 1.1 as an ECO on release
1.0.1's routed top: the patches of ``eco/`` applied to a copy of the sources, the ECO's stages
(``cdm_top_eco_01``, ``cdm_top_eco_02``), its sign-off configuration ``signoff/cdm_top_eco.toml``,
the proofs of its surviving mutants and the project's own checks on its database.

The commit was cloned beside the locked limits into an empty folder, with an empty build folder
under ``/var/cache`` and an empty HOME, and built with ``make signoff THREADS=8`` and then ``make
handoff THREADS=4``. ``make signoff`` ended with exit 0 after 11,540 s (192 minutes). It
rebuilt the partition and release 1.0.1's top to the same DEF as the working build, byte for byte,
and the ECO's stages to the same ``route.def``, ``fix2.def`` and ``final.def`` as the build of
``cdm_top_eco_02``. Every figure below equals those runs.

.. code-block:: text

   SIGNOFF PASS cdm_voter: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN cdm_top (not signed off): 31 passed; open: mutants; not applicable: frozen, rebuilt
   SIGNOFF OPEN cdm_top_eco (not signed off): 32 passed; open: mutants; not applicable: rebuilt
   cdm_top_ret_pair_unreset           receive  proved equal       3 s  expected
   cdm_top_eco_entry_valid_unreset    check    proved equal       0 s  expected
   cdm_top_merger_below_left          merger   proved equal      48 s  expected
   cdm_top_match_abort_unreset        matcher  proved equal      14 s  expected
   20278 scan flops, 20278 traced on 11 of 11 chains
   SCAN PASS
   14901 pixel-clock checks, 6479 apb-clock checks, 18 transfers, 0 unknowns
   BIST FAULTS PASS
   pass: setup func slow_1p08V_125C: worst slack 0.083 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.055 ns, total negative 0.000 ns
   pass: setup shift slow_1p08V_125C: worst slack 2.480 ns, total negative 0.000 ns
   pass: clk_pix skew 0.563 ns from u_voter3/g_bin[0].u_accumulate.u_memory.u_macro/A_CLK to u_voter1/u_bist.table_data[17]$_DFF_PP0_/CLK, func slow_1p08V_125C (limit 0.7 ns)
   pass: u_voter3 VSS: 6.04 mV at its pins + 0.40 mV inside = 6.44 mV at the measured power, 8.05 mV at 1.25 times it (limit 24 mV)
   IR SUM PASS
   make signoff exit 0 after 11540 s

The lines from the proofs onward are those of the ECO, excerpts of the log (the IR line without
its coordinates). The release 1.0.1 part of the same log gave the figures of
``make_signoff_03_release_1_0_1`` again (flat setup +0.458 ns, hold +0.055 ns, skew 0.556 ns, IR
sum 8.02 mV, proofs of survivors 5, 6, 8 and 15 as expected). The equivalence runs of the ECO
netlist and of the final netlist against release 1.1's RTL both ended EQUIVALENT. The controls of
both sets of proofs (each region against itself, and a caught mutant in each region) came out as expected.

Both mutant checks ran once more with the command at 1.6d inside this run (top 2,674 s, ECO
3,098 s): each caught 25 of 30 over all modules, with two more proved equivalent and the same five
survivors left undecided, and stays open on its ``tool:`` row.

Release bars
------------

On the same build, with their own output folders:

.. code-block:: text

   signoff run signoff/cdm_voter.toml --release
   SIGNOFF PASS cdm_voter: 31 passed; not applicable: frozen, rebuilt, levels
   signoff run signoff/cdm_top_eco.toml --release
   FAIL  mutants      1 of 2 items passed, 3131 s
   SIGNOFF FAIL cdm_top_eco (not signed off): 32 passed; failed: mutants; not applicable: rebuilt

The release bars allow no open item, so the ECO fails them on the mutant score alone, the item
that the command cannot decide on this top. Release 1.1 is therefore not signed off.

Stages and their time
---------------------

Taken from the dates of each part's last file in the build folder.

.. list-table::
   :header-rows: 1

   * - Part of ``make signoff``
     - Wall time
   * - partition: flow to GDS and views, then its sign-off
     - 22 minutes
   * - release 1.0.1's top: flow to GDS and views, then its sign-off
     - 53 minutes
   * - release 1.0.1: proofs of the top's survivors and the own checks
     - 10 minutes
   * - ECO: patched sources, synthesis, edit, place, scan, repair, route, two fix rounds with
       their parasitics, final database and GDS
     - 24 minutes
   * - ECO's sign-off (its mutant check 3,098 s, fault planting 1,103 s)
     - 70 minutes
   * - ECO: proofs of its survivors
     - 2 minutes
   * - ECO: own checks (cells, scan, four-state run, BIST faults, flat timing, IR sum)
     - 9 minutes

Hand-off
--------

``make handoff`` took 18 minutes, beside the ECO's release run. It collected release 1.0.1's 130 files (589 MB) under ``build/handoff/`` and
release 1.1's 130 files (633 MB) under ``build/handoff_eco/``, both manifests naming commit
3088d4e and a clean tree. Every file of release 1.1's hand-off has the same SHA-256 as in the
working build's, but the two GDS streams. These have the same size and differ only inside the
date fields of their library and cell header records, as a read of every record of both streams
showed. The ECO's layer shares of the die, against release 1.0.1's: Metal1 23.1% (23.0%), Metal2
12.5% (12.4%), Metal3 14.2% (14.0%), Metal4 14.1% (13.9%), Metal5 12.1% (11.9%), TopMetal1 17.2%
(17.1%), TopMetal2 66.1% (66.1%).

Not run here: the kit's extra DRC rules (``make eco-extra-rules``, 0 markers on the same GDS in
``cdm_top_eco_02`` on a GDS streamed from the same ``final.def``), which ``make signoff`` leaves
out for their time.
