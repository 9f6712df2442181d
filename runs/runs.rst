Runs
====

Flow runs give the flow's own figures at the stage reached, on estimated wires before routing and on its
extraction after. Sign-off runs give the worst figure over both modes and all corners. Area is that of the
cells and the macros, with the utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
     - Commit or note
   * - cdm_voter_00_first_placement
     - cdm_voter
     - detailed placement
     - +1.200 ns
     - 0
     - -0.74 ns before repair
     - not routed
     - not routed
     - 53.2%
     - 005d7a5
   * - cdm_top_00_first_placement
     - cdm_top
     - detailed placement
     - +0.051 ns
     - 0
     - not repaired
     - not routed
     - not routed
     - 80% with macros
     - 7230c59
   * - cdm_voter_01_pins_over_accumulator
     - cdm_voter
     - global route, stopped
     - +0.72 ns
     - 0
     - +0.10 ns
     - 335 tracks over 115%
     - not routed
     - 658,532 um2, 54%
     - pins moved west of the northeast accumulator
   * - cdm_voter_02_sram_clock_branch
     - cdm_voter
     - clock tree
     - +1.42 ns
     - 0
     - +0.10 ns
     - not routed
     - not routed
     - 658,022 um2, 54%
     - SRAMs clocked from a branch of their own
   * - cdm_voter_03_first_signoff
     - cdm_voter
     - sign-off, whole
     - +1.397 ns
     - 0
     - +0.022 ns
     - 0
     - 0
     - 658,880 um2, 54.3%
     - SIGNOFF FAIL: stale pending rows, unread ``ctl_row`` bits, unbuffered ``scan_in``
   * - cdm_voter_04_signoff_pass
     - cdm_voter
     - sign-off, whole
     - +0.946 ns
     - 0
     - +0.015 ns
     - 0
     - 0
     - 657,467 um2, 54.2%
     - SIGNOFF PASS; routed hold margin raised to 0.12 ns after it
   * - cdm_top_01_read_registers_at_pins
     - cdm_top
     - clock tree
     - +0.198 ns
     - 0
     - +0.100 ns
     - not routed
     - not routed
     - 5,858,593 um2, 79%
     - read registers held in 60 um bands at the memory pins, record queue at the match pins
   * - cdm_top_02_clock_gate_copies
     - cdm_top
     - clock tree
     - +0.198 ns
     - 0
     - +0.100 ns
     - not routed
     - not routed
     - 5,858,593 um2, 79%
     - matcher clock gate copied per 500 um tile; registers 2.46 to 2.60 ns
   * - cdm_top_03_routing_column
     - cdm_top
     - global route
     - +0.933 ns
     - 0
     - +0.101 ns
     - 0.1% of the die over 100%, 114% at most
     - not routed
     - 5,875,131 um2, 72%
     - margins 280 um, memories to the west, east strip 100 um
   * - cdm_voter_05_routed_hold_margin
     - cdm_voter
     - sign-off, whole
     - +0.946 ns
     - 0
     - +0.065 ns
     - 0
     - 0
     - 661,858 um2, 54.6%
     - SIGNOFF PASS; 601 hold buffers from the routed repair at 0.12 ns
   * - cdm_top_04_first_signoff
     - cdm_top
     - sign-off, whole
     - +0.388 ns
     - 0
     - -0.050 ns
     - 0
     - 16
     - 5,865,960 um2, 72%
     - SIGNOFF FAIL: stale pending rows, off-grid tap pins, bracketed names, shift hold, two long slews, bench does not build
   * - cdm_top_05_second_signoff
     - cdm_top
     - sign-off, whole
     - +0.668 ns
     - 0
     - +0.042 ns
     - 0
     - 0
     - 5,868,955 um2, 72%
     - SIGNOFF FAIL: slew on five wires through the channel, gatesim from random starts, mutants 25 of 30, stale pending rows
   * - cdm_voter_06_gates_open_in_reset
     - cdm_voter
     - sign-off, whole
     - +1.508 ns
     - 0
     - +0.064 ns
     - 0
     - 0
     - 312,050 um2 of cells, 54.7%
     - 5169020; SIGNOFF FAIL on the mutants alone (24 of 30)
   * - cdm_top_06_reset_fix_signoff
     - cdm_top
     - sign-off, whole
     - +0.498 ns
     - 0
     - +0.041 ns
     - 0
     - 0
     - 621,180 um2 of cells, 71.8%
     - 5169020; SIGNOFF FAIL on a stale pending row and the partition's mutants; flat skew 1.376 ns
   * - cdm_voter_07_sram_clock_lead
     - cdm_voter
     - sign-off, whole
     - +1.224 ns
     - 0
     - +0.056 ns
     - 0
     - 0
     - 316,651 um2 of cells, 55.1%
     - 0554d15; SIGNOFF OPEN, mutants alone (24 of 30); IR fed at the strap crossings
   * - cdm_top_07_views_with_wires
     - cdm_top
     - sign-off, whole
     - +0.119 ns
     - 0
     - +0.014 ns
     - 0
     - 0
     - 614,704 um2 of cells, 71.7%
     - cbfa854; SIGNOFF OPEN, mutants (25 of 30) and levels; flat skew 0.585 ns
   * - make_signoff_01_clean_checkout
     - both
     - sign-off, whole, both levels
     - +1.224 ns, +0.119 ns
     - 0
     - +0.056 ns, +0.014 ns
     - 0
     - 0
     - as runs 07
     - 42b56e3; make signoff from a clean clone, SIGNOFF OPEN at both levels, figures equal to runs 07
   * - cdm_voter_08_stopped_clock_resets
     - cdm_voter
     - sign-off, whole
     - +1.224 ns
     - 0
     - +0.056 ns
     - 0
     - 0
     - 316,651 um2 of cells, 55.1%
     - 1116b07; SIGNOFF PASS; mutants 27 of 30 with resets taken with the clock stopped and in scan mode
   * - cdm_top_08_wide_topmetal2
     - cdm_top
     - sign-off, whole
     - +0.331 ns
     - 0
     - +0.041 ns
     - 0
     - 0
     - 617,881 um2 of cells, 71.7%
     - 1166589; SIGNOFF OPEN, mutants alone (25 of 30); IR 0.500%; flat skew 0.638 ns
   * - make_signoff_02_release
     - both
     - sign-off, whole, both levels
     - +1.224 ns, +0.331 ns
     - 0
     - +0.056 ns, +0.041 ns
     - 0
     - 0
     - as runs 08
     - dfaeca6; make signoff from a clean clone: cdm_voter SIGNOFF PASS, cdm_top SIGNOFF OPEN on mutants
   * - cdm_top_09_partition_clock_latency
     - cdm_top
     - sign-off, whole
     - +0.459 ns
     - 0
     - +0.055 ns
     - 0
     - 0
     - 621,840 um2 of cells, 72%
     - 52c455f; SIGNOFF OPEN, mutants alone (25 of 30); IR 0.502%; flat skew 0.556 ns
   * - cdm_top_extra_rules_01
     - cdm_top
     - DRC with the kit's extra rules
     - not timed
     - not timed
     - not timed
     - 0
     - 0 on both layouts
     - as runs 08 and 09
     - 52c455f; drc PASS on run 08's and run 09's GDS, 3824 s and 3573 s
   * - mutant_proofs_01
     - cdm_top
     - equivalence of mutated regions
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not routed
     - 5d0af08; survivors 5, 6, 8 and 15 proved equal, controls as expected, 98 s
   * - make_signoff_03_release_1_0_1
     - both
     - sign-off, whole, both levels
     - +1.224 ns, +0.459 ns
     - 0
     - +0.056 ns, +0.055 ns
     - 0
     - 0
     - as runs 08 and 09
     - 5d0af08 (release 1.0.1); make signoff from a clean clone: cdm_voter SIGNOFF PASS, cdm_top SIGNOFF OPEN on the tool row for mutants
   * - cdm_top_mutants_retry_01
     - cdm_top
     - mutants only, sign-off command 1.6d
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not routed
     - b7604f6, release 1.0.1's sources; the same five survivors undecided, 25 of 30 and 17 of 20, 928 s
   * - cdm_top_eco_function_01
     - cdm_top, release 1.1
     - bench, coverage, mutants, proofs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not routed
     - fd513f6 and 3eb9319; worst field 68.8%, wrong records 5.6% (release 1.0 21.4%), catalog loss 2.7%, worst list 156,993 cycles; mutants 25 of 30, four survivors proved
   * - cdm_top_eco_01
     - cdm_top, release 1.1
     - ECO on release 1.0.1's routed top, sign-off, whole, and own checks
     - +0.086 ns
     - 0
     - +0.054 ns
     - 0
     - 0
     - 0 markers
     - 7807002; SIGNOFF FAIL on one fast-corner slew miss of 7 ps, mutants open; flat +0.085/+0.055 ns, skew 0.579 ns, IR sum 8.05 mV
   * - cdm_top_mutants_retry_02
     - cdm_top, both releases
     - mutants only, sign-off command 1.6d
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not routed
     - 84398a2; release 1.0.1 (1,308 s) and release 1.1 (1,593 s) each leave the same five survivors undecided, 25 of 30
   * - cdm_top_eco_02
     - cdm_top, release 1.1
     - ECO with two fix rounds, sign-off, whole, release bars, own checks
     - +0.084 ns
     - 0
     - +0.054 ns
     - 0
     - 0
     - 645,159 um2 of cells
     - 84398a2; SIGNOFF OPEN, 31 passed, mutants open; slew met; flat +0.083/+0.055 ns, skew 0.563 ns, IR sum 8.05 mV; cdm_voter --release SIGNOFF PASS
   * - make_signoff_04_release_1_1
     - both, and release 1.1's ECO
     - sign-off, whole, both levels and the ECO; release bars
     - +1.224 ns, +0.459 ns, ECO +0.084 ns
     - 0
     - +0.056 ns, +0.055 ns, ECO +0.054 ns
     - 0
     - 0
     - as runs 08, 09 and cdm_top_eco_02
     - 3088d4e (release 1.1); make signoff from a clean clone in 192 minutes: cdm_voter SIGNOFF PASS, cdm_top and cdm_top_eco SIGNOFF OPEN on their mutant tool rows; --release: cdm_voter PASS, cdm_top_eco FAIL on mutants alone
   * - mutants_patience_40
     - cdm_top, release 1.1 ECO
     - sign-off, mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - f310eba; patience 40: 25 of 30 on both tops, the same survivors, the proofs' CPU limits (20 s, 31 s) unchanged from patience 3
   * - cdm_voter_3bin_00_first_placement
     - cdm_voter, twelve bins
     - clock tree
     - +1.186 ns placed, +1.319 ns on the tree
     - 0
     - -0.72 ns before repair, +0.100 ns on the tree
     - not routed
     - not routed
     - 936,868 um2, 53%
     - 12,336 cells at synthesis; core 1,625.76 x 1,084.86 um; chains of 2,565; IR at placement 0.66 mV
   * - cdm_top_3bin_00_first_placement
     - cdm_top, twelve bins
     - clock tree
     - -2.023 ns placed, then +0.916 ns; at 81cff7e +0.680 ns, +0.761 ns on the tree
     - 0
     - +0.100 ns on the tree
     - not routed
     - not routed
     - 8,154,306 um2, 75% with macros
     - 28,017 cells at synthesis (81cff7e); die 3,931.68 x 2,808.54 um; merger and vote counters in one region; flat +0.847/+0.090 ns, skew 0.604 ns, insertion 3.943 ns; IR sum 8.78 mV at 1.25 times
   * - make_signoff_05_rebuild_1_0_1
     - both
     - sign-off, whole, both levels
     - +1.224 ns, +0.459 ns
     - 0
     - +0.056 ns, +0.055 ns
     - 0
     - 0
     - as runs 08 and 09
     - 5d0af08 (release 1.0.1) from a fresh clone, make signoff on four threads in 94 minutes, DEFs equal to the release's; cdm_voter SIGNOFF PASS, cdm_top SIGNOFF OPEN on its mutant tool row
   * - cdm_3bin_function_01
     - both, twelve-bin derivative
     - RTL: proof against release 1.1, benches, mutants, coverage, BIST faults, four-state run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 81cff7e to e2bf0ea; EQUIVALENT at two bins; benches pass at one, two and three bins; 12 votes a cycle; mutants partition 27 of 30, top 25 of 30 (tool row); coverage 98.7% and 98.9% of lines; BIST faults 20 of 20
   * - cdm_voter_3bin_01_first_signoff
     - cdm_voter, twelve bins
     - sign-off, whole
     - +1.535 ns
     - 0
     - +0.077 ns
     - 0
     - 0
     - 444,013 um2 and 522,800 um2 of macros, 54.8%
     - 4d6f982; SIGNOFF PASS, 30 checks; IR 0.038%; 24.85 mW; mutants 27 of 30
   * - cdm_top_3bin_01_first_signoff
     - cdm_top, twelve bins
     - sign-off, whole
     - -0.292 ns
     - -0.727 ns over 4 endpoints (func), -0.262 ns over 2 (shift)
     - +0.052 ns
     - 0
     - 0
     - 679,992 um2 and 7,484,101 um2 of macros, 75.0%
     - 00df296; SIGNOFF FAIL on antenna (1 partition pin), slack, electrical (2 slews, 1 load) and faults, mutants open (tool row); IR 0.268%; 140.0 mW
   * - cdm_top_3bin_02_second_signoff
     - cdm_top, twelve bins
     - sign-off, whole, with own checks
     - +0.013 ns; flat +0.012 ns
     - 0
     - +0.052 ns; flat +0.052 ns
     - 0
     - 0
     - 679,941 um2 and 7,484,101 um2 of macros, 75.0%
     - 3deb0fe; routed repair in rounds and antenna stage; 29 checks pass, mutants open (tool row), faults open (flat skew 1.097 ns against 0.7 ns); IR 0.268%, sum 4.29 mV; 140.0 mW; scan and BIST faults pass
   * - mutant_proofs_02
     - cdm_top, twelve bins
     - equivalence proofs of the top's surviving mutants on the derivative's sources
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9104df3; survivors 6, 7, 9 and 15 proved equal from reset (74 s), survivor 23 by a bounded proof over 534 cycles, argued beyond
   * - timing_correlation_01
     - cdm_top and cdm_voter, twelve bins
     - timing of saved routed databases on four sets of parasitics
     - +0.0116 ns on the sign-off's parasitics, +0.1947 ns on the flow's own scaled
     - not run
     - +0.0517 ns
     - not run
     - not run
     - not run
     - d6a2160; OpenROAD's extraction of the DEF, scaled by 1.12 and 0.88, reads the sign-off's slacks to 1 ps
   * - cdm_voter_3bin_02_sram_lead
     - cdm_voter, twelve bins
     - sign-off, whole
     - +1.144 ns
     - 0
     - +0.069 ns
     - 0
     - 0
     - 1,798,863 um2 die, 55% utilization
     - 8030287 (flow of d7ee83e); SIGNOFF PASS, 30 checks; SRAM lead 0.045 ns, span 0.229 ns; IR 0.041%; 24.93 mW
   * - cdm_top_3bin_03_clock_trim
     - cdm_top, twelve bins
     - sign-off, whole, with own checks
     - +0.129 ns; flat +0.129 ns
     - 0
     - +0.058 ns; flat +0.044 ns
     - 0
     - 0
     - 685,072 um2 and 7,484,101 um2 of macros, 75%
     - layout of a498d1c, configuration of 3b1105f; clock trim, flat skew 0.563 ns; SIGNOFF FAIL on electrical (7 slews, 1 port buffer), mutants (tool row) and faults open; IR 0.276%, sum 4.28 mV; 139.1 mW; scan and BIST faults pass
   * - cdm_voter_3bin_03_pixel_drain
     - cdm_voter, twelve bins
     - sign-off, whole
     - +1.188 ns
     - 0
     - +0.069 ns
     - 0
     - 0
     - 1,798,863 um2 die, 55% utilization
     - 2b166d9; pass start after every pixel's drain; SIGNOFF PASS, 30 checks; SRAM lead 0.072 ns, span 0.225 ns; IR 0.036%; 25.25 mW
   * - cdm_top_3bin_04_handover_mends, fifth layout
     - cdm_top, twelve bins
     - sign-off, whole, probe without record
     - +0.409 ns; flat +0.406 ns (flow's parasitics)
     - 0
     - +0.076 ns
     - 0
     - 0
     - 697,210 um2 and 7,484,101 um2 of macros
     - mended RTL on the flow of 1687ace; electrical fails on 4 slews (a buffered tie net, 2 channel wires); mutants pass; flat skew 0.556 ns
   * - cdm_top_3bin_04_handover_mends, sixth layout
     - cdm_top, twelve bins
     - sign-off without bench, mutants and gatesim
     - +0.092 ns
     - 0
     - +0.058 ns
     - 0
     - 0
     - 705,240 um2 and 7,484,101 um2 of macros
     - 55efc09; electrical passes; clocks fails on 3 clock pins at 161 ps against 150 ps at the typical corner
   * - cdm_top_3bin_04_handover_mends, seventh layout
     - cdm_top, twelve bins
     - sign-off, whole, with own checks
     - +0.092 ns; flat +0.092 ns
     - 0
     - +0.058 ns; flat +0.058 ns
     - 0
     - 0
     - 705,265 um2 and 7,484,101 um2 of macros
     - 1a0e7ec; SIGNOFF PASS, 31 checks; flat skew 0.406 ns, insertion 3.23 ns; IR 0.263%, sum 4.25 mV; 141.3 mW; mutants 26 of 30; scan, BIST faults and four-state run pass
   * - make_signoff_06_release_2_0
     - both levels, twelve bins
     - clean-checkout make signoff, handoff and release bars
     - +1.188 ns partition, +0.092 ns top; flat +0.092 ns
     - 0
     - +0.069 ns partition, +0.058 ns top; flat +0.058 ns
     - 0
     - 0
     - as the two runs above
     - 7c2b891, release 2.0; same DEF at both levels; SIGNOFF PASS at both, with and without the release bars; own checks pass; hand-off of 130 files
   * - cdm_top_mutants_retry_03
     - cdm_top, two bins
     - mutants only, sign-off command 1.6d
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not routed
     - fa3a052, the mended sources; 26 of 30 and 17 of 20, mutants PASS, 558 s; survivors 6, 7, 9 and 23, of which 6, 7 and 9 proved at two bins by make mutant-proofs; pending row cdm_top:mutants removed
