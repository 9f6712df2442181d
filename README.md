# Fredericia-CDM

Fredericia-CDM is the crater detector and matcher of a lunar lander's navigation processor. It
takes an edge-filtered image at one pixel per cycle, votes for crater centers over radius bins,
keeps the best radius for each center, and matches triangles of neighboring craters against a
catalog loaded by firmware. It is built in IHP SG13G2 for a 115 MHz pixel clock as the top level
`cdm_top` with four instances of the hardened partition `cdm_voter`. The base product has two
radius bins per partition, and the twelve-bin derivative three.

<img src="runs/cdm_top_routed.png" width="480" alt="cdm_top of release 1.0.1 after detailed routing">

This checkout is the source line of the twelve-bin derivative: three radius bins per partition,
twelve in all, twelve votes per active pixel cycle and 20 SRAMs, with release 1.1's matcher
(specification, section Twelve-bin derivative). Its RTL, reference model and testbenches start from
release 1.1's patched sources, and the bin count is chosen per build by the define `CDM_BINS` of
`rtl/cdm_pkg.sv`. Both benches pass at one, two and three bins, and at two bins the sources are
proved equal to release 1.1's RTL with the same mends (`make line-equivalence`). Four faults seen
at the top's ports (partitions that started a pass in different cycles, and three handovers of the
detection list at a BIST start and at the end of a flush) are mended in the RTL, each with a bench
case that fails without the mend (`cdm_top_3bin_04_handover_mends`). Both levels were then laid
out again. The partition gives SIGNOFF PASS (`cdm_voter_3bin_03_pixel_drain`), and so does the
top, with 31 checks passed (`cdm_top_3bin_04_handover_mends`). The project's own checks pass on
the same databases, with a flat skew of 0.406 ns against 0.7 ns and flat setup and hold of
+0.092 ns and +0.058 ns. Release 2.0 (commit 7c2b891) rebuilt both levels from a clean checkout
to the same DEF, and both pass the sign-off with the release bars, so the derivative is signed off
(`make_signoff_06_release_2_0`). Its RTL was frozen at a1c09b1 with the measured outlines of both
levels, which are die-area goals of the locked limits (specification, section RTL freeze of the
derivative), and has changed since only by the mends of 2b166d9 and 6aa8fd3.

<img src="runs/cdm_top_3bin_routed.png" width="480" alt="cdm_top of the twelve-bin derivative after detailed routing">

The base product is not signed off. At its releases, built from their own commits, its partition
gives SIGNOFF PASS and its top SIGNOFF OPEN, with every check passed but the mutant score of the
bench, 25 of 30 against a bar of 26, because the sign-off command cannot decide its five
survivors on a design of this size (run `mutants_patience_40`). Each release's miss stands in its
own `signoff/pending`. On this checkout's mended sources the base product's top bench catches 26
of 30, so its mutant check passes and this checkout has no pending row
(`cdm_top_mutants_retry_03`). The base product's layouts are not built here. Every miss stands in
the tables below.

## Releases

Every release is built from its own commit. Clone the repository, check out the commit, link
`build/` to an empty folder, and run the command below. Release 1.0.1 was rebuilt
in this way to the same DEF as at its release (`make_signoff_05_rebuild_1_0_1`), and release 1.1
likewise (`make_signoff_04_release_1_1`). Where the locked limits sit beside such a checkout, its
lock check fails, since the lock has since gained the derivative's limits; without them the check
is not applicable.

| Release | Commit | Contents | Rebuild |
| --- | --- | --- | --- |
| 1.0 | dfaeca6 | base product, first release (`make_signoff_02_release`) | `git checkout dfaeca6 && make signoff` |
| 1.0.1 | 5d0af08 | 1.0 with a new top clock tree and timing repair; flat skew 0.556 ns against 0.638 ns | `git checkout 5d0af08 && make signoff && make handoff` |
| 1.1 | 3088d4e | matcher rules of the specification's section Matcher rules of release 1.1, as an ECO on release 1.0.1's routed top (patches in `eco/` of that commit) | `git checkout 3088d4e && make signoff && make handoff` |
| 2.0 | 7c2b891 | twelve-bin derivative with the mends of the partitions' pass start and the detection list's handovers; SIGNOFF PASS at both levels (`make_signoff_06_release_2_0`) | `git checkout 7c2b891 && make signoff THREADS=8 && make handoff THREADS=8` |

At release 1.1, `make signoff` rebuilds release 1.0.1 first and then applies the ECO; it took 192
minutes on eight threads. The ECO's sign-off gives SIGNOFF OPEN on the same mutant item, so
`signoff run --release` passes on the partition and fails on the ECO on that item alone. Firmware
written for release 1.0's catalog must change for release 1.1, and firmware for either must change
for the derivative (Interface, section Other bin counts).

Releases 1.0, 1.0.1 and 1.1 carry the four faults of `cdm_top_3bin_04_handover_mends`: their RTL
holds the same lines of `voter_control.sv`, `cdm_voter.sv`, `top_frame_control.sv`,
`top_memories.sv` and `top_registers.sv` (compared file by file, the identification value
aside), and the mends' patch applies to each. The bench cases were run on this line's sources
before the mends, not on the releases' own builds.

## Targets and results

Figures from the sign-off command name its run record under `runs/`; `runs/runs.rst` lists every
run.

### Twelve-bin derivative

Routed figures come from the whole sign-off runs and the project's own checks on the final
databases; the placement rows further down are the flow's and the project's own scripts' on wires
estimated from the placement, kept for comparison. Limits are those of
`signoff/cdm_voter_3bin.limits.toml` and `signoff/cdm_top_3bin.limits.toml`.
`runs/cdm_top_3bin_02_second_signoff.rst` compares the derivative with release 1.1,
`runs/cdm_top_3bin_03_clock_trim.rst` the third layout with the first pass, and
`runs/cdm_top_3bin_04_handover_mends.rst` the layout of the mended RTL with the third.

| Target | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Votes per active pixel cycle, power virus | >= 12 | 12 | 43ff86c, `cdm_3bin_function_01` (bench `+test=workload`) |
| Both benches at one, two and three bins | pass | pass, every run, with the four handover cases of the top bench | d91c9c6, `cdm_top_3bin_04_handover_mends` |
| Sources at two bins equal to release 1.1's RTL with the same mends, whole top from reset | proved | EQUIVALENT | ca05bfa (`make line-equivalence`) |
| Worst catalog field matched | >= 36% | 68.8% | 43ff86c, `cdm_3bin_function_01` |
| Records naming a wrong triangle | <= 21.4% | 5.8% | 43ff86c, `cdm_3bin_function_01` |
| Dense catalog of 256 not matched | <= 6% | 1.2% | 43ff86c, `cdm_3bin_function_01` |
| Worst full list of 256 | <= 327,680 cycles | 156,993 cycles | 43ff86c, `cdm_3bin_function_01` |
| BIST names a faulty SRAM, RTL, four fault kinds per SRAM | 20 of 20 | 20 of 20 (81 cases, none missed) | a1c09b1, `cdm_3bin_function_01` |
| Four-state run, control outputs after reset | no unknown | 0 unknowns | 1a0e7ec, `cdm_top_3bin_04_handover_mends` (`make top-xcheck`) |
| Coverage, lines and branches | 90% | partition 98.7% and 98.1%, top 98.9% and 98.1% | 43ff86c, `cdm_3bin_function_01` |
| Mutants, `cdm_voter` | 26 of 30 and 14 of 20 | 27 of 30, 20 of 20 | 2b166d9, `cdm_voter_3bin_03_pixel_drain` |
| Mutants, `cdm_top` | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | 1a0e7ec, `cdm_top_3bin_04_handover_mends` |
| Survivors of the top's mutants proved equal from reset | 4 of 4 | 3 of 4 (6, 7, 9); 23 by a bounded proof over 534 cycles, argued beyond | ee98a1b, `cdm_top_3bin_04_handover_mends` (`make mutant-proofs`, `make mutant-reset-proof`) |
| Whole sign-off, `cdm_voter` | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass | 2b166d9, `cdm_voter_3bin_03_pixel_drain` |
| Whole sign-off, `cdm_top` | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass | 1a0e7ec, `cdm_top_3bin_04_handover_mends` |
| Release 2.0 from a clean checkout, `make signoff` and release bars, both levels | SIGNOFF PASS | SIGNOFF PASS (31 and 32 checks), the same with `--release`; own checks pass; hand-off of 130 files | 7c2b891, `make_signoff_06_release_2_0` |
| Setup and hold, all modes and corners, `cdm_voter` | slack >= 0 (aims +0.1 and +0.03 ns) | +1.188 ns, +0.069 ns | 2b166d9, `cdm_voter_3bin_03_pixel_drain` |
| Setup and hold, all modes and corners, `cdm_top` (partition by its views) | slack >= 0 (aims +0.1 and +0.03 ns) | +0.092 ns (aim missed), +0.058 ns | 1a0e7ec, `cdm_top_3bin_04_handover_mends` |
| Flow against sign-off, worst setup and hold at each corner and mode | within about 20 ps | setup within 1 ps at both levels; the top's final stage reads its worst hold 0.033 ns low (+0.025 ns at input `pix_eol`, on its own port budget), the partition's stage times hold in the functional mode only | 2b166d9 and 1a0e7ec, `cdm_voter_3bin_03_pixel_drain`, `cdm_top_3bin_04_handover_mends` |
| Antenna, slew, load and fanout, `cdm_top` | met | met | 1a0e7ec, `cdm_top_3bin_04_handover_mends` |
| Setup and hold, flat across the levels, routed | slack >= 0 (aims +0.1 and +0.03 ns) | setup +0.092 ns, hold +0.058 ns | 1a0e7ec, `cdm_top_3bin_04_handover_mends` (`make check-flat-timing`) |
| Pixel-clock insertion and skew, flat, routed | <= 5.1 ns, <= 0.7 ns (aim 0.6 ns) | 3.23 ns, 0.406 ns | 1a0e7ec, `cdm_top_3bin_04_handover_mends` (`make check-flat-timing`) |
| Clock budget: partition span, partition pins, top outside the partitions' window | <= 0.30 ns, <= 0.05 ns, <= 0.1 ns | 0.225 ns; 0.044 ns; 0.225 ns before it (miss) | 1a0e7ec, `cdm_top_3bin_04_handover_mends` |
| Static IR drop, routed, top grid and partition | <= 1.0%, <= 0.6% | 0.263% (3.15 mV), 0.036% (0.44 mV) | `cdm_top_3bin_04_handover_mends`, `cdm_voter_3bin_03_pixel_drain` |
| IR drop summed at 1.25 x power, routed | <= 24 mV | 4.25 mV (u_voter3, VDD) | 1a0e7ec, `cdm_top_3bin_04_handover_mends` (`make check-ir-sum`) |
| Power under the virus, typical corner | | partition 25.25 mW, top with four partitions 141.3 mW | `cdm_voter_3bin_03_pixel_drain`, `cdm_top_3bin_04_handover_mends` |
| Scan shift through every chain, final netlists | pass | top 11 chains (2,962, 2,963 and 140 flops of its own, 8 of 2,567 in the partitions) | 1a0e7ec, `cdm_top_3bin_04_handover_mends` (`make check-scan`) |
| BIST names a faulty SRAM, final netlists, one stuck-at fault per SRAM | 20 of 20 | 20 of 20, fault-free run passes | 1a0e7ec, `cdm_top_3bin_04_handover_mends` (`make check-bist-faults`) |
| Die area, goals of the locked limits | partition 1,710,000 to 1,890,000 um2, top <= 11,600,000 um2 | 1,798,863 um2 (1,635.36 x 1,099.98 um), 11,042,281 um2 (3,931.68 x 2,808.54 um) | `cdm_voter_3bin_03_pixel_drain`, `cdm_top_3bin_04_handover_mends` (goals pass) |
| Cells at synthesis, `cdm_voter` | 24,000 planned | 12,336 | 75c8098, `cdm_voter_3bin_00_first_placement` |
| Cells at synthesis, `cdm_top` own logic | 14,000 planned | 28,017 | 75c8098, `cdm_top_3bin_00_first_placement` |
| Setup at placement, slow corner, `cdm_voter` | slack >= 0 | +0.885 ns | 75c8098, `cdm_voter_3bin_00_first_placement` |
| Setup at placement, slow corner, `cdm_top` | slack >= 0 | +0.581 ns | 75c8098, `cdm_top_3bin_00_first_placement` |
| Setup and hold, flat, at the clock tree | slack >= 0 | setup +0.847 ns, hold +0.090 ns | 75c8098, `cdm_top_3bin_00_first_placement` |
| Pixel-clock insertion and skew, flat, at the clock tree | <= 5.1 ns, <= 0.7 ns | 3.94 ns, 0.604 ns | 75c8098, `cdm_top_3bin_00_first_placement` |
| Static IR drop at placement, top grid and partition | <= 1.0%, <= 0.6% | 0.54%, 0.055% (estimates) | 75c8098, `cdm_top_3bin_00_first_placement` |
| IR drop summed at 1.25 x power, at placement | <= 24 mV | 8.78 mV, u_voter3 VSS (estimate) | 75c8098, `cdm_top_3bin_00_first_placement` |

### Base product, releases 1.0.1 and 1.1

The partition's run `cdm_voter_08_stopped_clock_resets` was made at commit 1116b07 and the
top's run `cdm_top_09_partition_clock_latency` at 52c455f, with the project's own checks on the
same databases. The release runs `make_signoff_03_release_1_0_1` at
5d0af08 and `make_signoff_04_release_1_1` at 3088d4e gave the same figures. Release 1.1's rows
name the release run where it repeated the figure of `cdm_top_eco_02` (commit 84398a2, the same
flow).

| Target | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Votes per active pixel cycle, power virus | 8 | 8 | 52c455f, `cdm_top_09_partition_clock_latency` (bench `+test=workload`) |
| Setup, all modes and corners, `cdm_voter` | slack >= 0 | +1.224 ns | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Hold, all modes and corners, `cdm_voter` | slack >= 0 | +0.056 ns | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Whole sign-off, `cdm_voter` | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Setup, all modes and corners, `cdm_top` (partition by its views, estimate) | slack >= 0 | +0.459 ns | 52c455f, `cdm_top_09_partition_clock_latency` |
| Hold, all modes and corners, `cdm_top` (partition by its views, estimate) | slack >= 0 | +0.055 ns | 52c455f, `cdm_top_09_partition_clock_latency` |
| Slew, capacitance, fanout, `cdm_top` | Liberty's limits | met | 52c455f, `cdm_top_09_partition_clock_latency` |
| Whole sign-off, `cdm_top` | SIGNOFF PASS | SIGNOFF OPEN, 31 checks pass, mutants open (tool row, see below) | 52c455f, `cdm_top_09_partition_clock_latency` |
| Setup and hold, flat across the levels | slack >= 0 | setup +0.458 ns, hold +0.055 ns | 52c455f, `cdm_top_09_partition_clock_latency` |
| Pixel-clock insertion delay, flat | <= 5.1 ns | 2.78 ns | 52c455f, `cdm_top_09_partition_clock_latency` |
| Pixel-clock skew, flat, registers and SRAM clock pins | <= 0.7 ns | 0.556 ns | 52c455f, `cdm_top_09_partition_clock_latency` |
| Static IR drop, top grid | <= 0.7% | 0.502% (6.02 mV) at the measured power | 52c455f, `cdm_top_09_partition_clock_latency` |
| DRC with the kit's extra rules, top | no marker | 0 markers, drc PASS | 52c455f, `cdm_top_extra_rules_01` |
| Static IR drop, partition, fed where the top's straps cross its pins | <= 0.9% | 0.033% | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| IR drop summed over the levels at 1.25 x power | <= 24 mV | 8.02 mV (u_voter3, VSS) | 52c455f, `cdm_top_09_partition_clock_latency` |
| Memory BIST on every SRAM, final netlist | pass | passes, from random starts and all ones | 52c455f, `cdm_top_09_partition_clock_latency` |
| BIST names a faulty SRAM, final netlists, one stuck-at fault per SRAM | 16 of 16 | 16 of 16, fault-free run passes | 52c455f, `make checks` |
| BIST names a faulty SRAM, RTL, four fault kinds per SRAM | 64 of 64 | 64 of 64 | CI, `make bist-faults` |
| Scan shift through every chain, final netlists | pass | 2 chains in the partition, 11 at the top | 52c455f, `cdm_top_09_partition_clock_latency` |
| Own checks seen to fail on planted faults | every check | 9 of 9 faults caught | partition run 08, top run 09 (sign-off `faults`) |
| Coverage, lines and branches | 90% | partition 98.7% and 98.1%, top 98.9% and 98.1% | partition run 08, top run 09 |
| Mutants, `cdm_voter` | 26 of 30 and 14 of 20 | 27 of 30, 19 of 20 | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Mutants, `cdm_top` | 26 of 30 and 14 of 20 | 25 of 30 (miss), 17 of 20 | 52c455f, `cdm_top_09_partition_clock_latency` |
| Mutants, `cdm_top`, this checkout's mended sources at two bins | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | fa3a052, `cdm_top_mutants_retry_03` |
| Top survivors proved equal from reset on their regions | 5 of 5 | 4 of 5 (5, 6, 8, 15); 24 argued, not proved | 5d0af08, `mutant_proofs_01` |
| Power, power-virus workload | | partition 19.08 mW, top with four partitions 113.6 mW | partition run 08, top run 09 |
| Retire pass | <= 128 cycles | 82 cycles | 1116b07, `cdm_voter_08_stopped_clock_resets` (partition bench) |
| Memory BIST with its clear sweep, from `BIST_START` | | 10,797 cycles (93.9 us) | 1166589, top bench `+test=bist` |
| Matcher, full list of 256 | | 16,869 cycles measured, 16,922 worst case | 52c455f, `cdm_top_09_partition_clock_latency` (bench `+test=list_match`) |
| Catalog match rate | | 18 to 37% over three seeds (open findings L1 and L2) | b80abf7, top bench `+test=catalog` |
| Release 1.1: worst catalog field matched, four fields | >= 36% | 68.8% (release 1.0 on the same fields 25.0%) | fd513f6, `cdm_top_eco_function_01` |
| Release 1.1: records naming a wrong triangle | <= release 1.0's 21.4% | 5.6% | fd513f6, `cdm_top_eco_function_01` |
| Release 1.1: dense catalog of 256 not matched | <= 6% | 2.7% (release 1.0 13.3%) | fd513f6, `cdm_top_eco_function_01` |
| Release 1.1: worst full list of 256 | <= 327,680 cycles | 156,993 cycles (bound 157,768) | fd513f6, `cdm_top_eco_function_01` |
| Release 1.1: mutants, top | 26 of 30 and 14 of 20 | 25 of 30 (miss), 17 of 20; survivors 6, 7, 9, 15 proved | 3eb9319, `cdm_top_eco_function_01` |
| Release 1.1 ECO: ECO netlist and final netlist equal to its RTL | proved | proved, both | 3088d4e, `make_signoff_04_release_1_1` |
| Release 1.1 ECO: whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 32 checks pass, mutants open (tool row) | 3088d4e, `make_signoff_04_release_1_1` |
| Release 1.1 ECO: slew, capacitance, fanout | Liberty's limits | met (first build 0.387 ns against 0.38 ns at one SRAM pin, `cdm_top_eco_01`) | 3088d4e, `make_signoff_04_release_1_1` |
| Release bars (`--release`), `cdm_voter` | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass | 3088d4e, `make_signoff_04_release_1_1` |
| Release bars (`--release`), release 1.1 ECO | SIGNOFF PASS | SIGNOFF FAIL, 32 checks pass, mutants failed (open on its tool row) | 3088d4e, `make_signoff_04_release_1_1` |
| Release 1.1 ECO: setup and hold, flat across the levels | slack >= 0 | setup +0.083 ns, hold +0.055 ns | 3088d4e, `make_signoff_04_release_1_1` |
| Release 1.1 ECO: pixel-clock insertion and skew, flat | <= 5.1 ns, <= 0.7 ns | 2.79 ns, 0.563 ns | 3088d4e, `make_signoff_04_release_1_1` |
| Release 1.1 ECO: IR drop summed over the levels at 1.25 x power | <= 24 mV | 8.05 mV (u_voter3, VSS) | 3088d4e, `make_signoff_04_release_1_1` |
| Release 1.1 ECO: scan shift, BIST faults on the final netlist, four-state run | pass | pass, 11 chains, 16 of 16, 0 unknowns | 3088d4e, `make_signoff_04_release_1_1` |
| Release 1.1 ECO: DRC with the kit's extra rules | no marker | 0 markers, drc PASS | 84398a2, `cdm_top_eco_02` |
| Outline, `cdm_voter` | 1,180,000 to 1,300,000 um2 | 1,241,730 um2 | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Outline, `cdm_top` | <= 8,740,000 um2 | 8,321,918 um2 | 52c455f, `cdm_top_09_partition_clock_latency` |
| Cells at synthesis, `cdm_voter` | 16,000 estimated | 8,810 | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Cells at synthesis, `cdm_top` own logic | 14,000 estimated | 25,879 | 52c455f, `cdm_top_09_partition_clock_latency` |

## Open items

- The top's setup is +0.092 ns at sign-off, short of the aim of 0.1 ns (the limit is 0). The worst
  path is the pixel reset's recovery check from its synchronizer in the southwest corner to the
  matcher's probe queue in the north margin, 2.5 mm away, through 30 buffers. The routed repair
  judges by its own extraction, which read this layout 0.52 ns better than the sign-off's
  parasitics, and the upsizing of slew drivers after its rounds took the last 0.057 ns.
- The clock across the levels meets its 0.7 ns (0.406 ns flat) and two of the architecture's
  sub-budgets, but the top's earliest registers, in the match path, arrive 0.225 ns ahead of the
  partitions' window against 0.1 ns. The clock trim keeps every round it builds, so a round that
  widens the span stands: on the fifth layout its last round took its own reading of the span from
  0.527 to 0.657 ns.
- The partition's routed hold repair adds 883 buffers to meet the SRAMs' input hold with their
  clock leading by 0.072 ns.
- The derivative's top bench runs take 43 s together in the sign-off command, over its 40 s
  guideline, which makes the mutant runs slower (about 20 minutes on eight cores).
- Survivor 23 of the top's draw, the partition's second reset synchronizer stage without its reset,
  has a bounded proof over the 534 cycles from reset that cover the clear sweep, run again on the
  mended partition (7,389 s, `cdm_top_3bin_04_handover_mends`), and is argued beyond it.
- The near-isosceles case of bench field 38 runs at two bins only, since its data come from the
  model's eight-bin field, and at one bin the class-scale case checks only the build's own scale.
- The base product's top and release 1.1's ECO catch 25 of 30 mutants, one short of the bar. The
  sign-off command's proof leaves their five survivors undecided, at patience 3 and at 40 alike,
  since its proofs keep a limit of 20 s and 31 s of CPU (`mutants_patience_40`). Release 1.0.1's
  `make mutant-proofs` proves survivors 5, 6, 8 and 15 equal from reset on the regions that mask
  them (`mutant_proofs_01`), and survivor 24, in a partition's reset synchronizer, is argued and
  not proved. Each release's row in its `signoff/pending` therefore starts with `tool:`, and the
  release bars, which allow no open item, fail on the top of every release. On this checkout's
  sources the mended RTL draws another mutant where survivor 15 stood, which the bench catches,
  so the top catches 26 of 30 at three bins (`cdm_top_3bin_04_handover_mends`) and at two
  (`cdm_top_mutants_retry_03`, which removed the base product's row), though the command still
  decides none of the four survivors. `make mutant-proofs` (in CI) proves survivors 6, 7 and 9
  equal from reset at three bins, and a run of it at two bins gave the same outcomes.
- Release 1.1's window does not hold the full error bound of the codes (design review, finding
  M2), and a worst-case catalog can overrun frames sent back to back. Its ECO moved 250 of the
  release's cells and rerouted 3,543 of its nets, chain 9 grew to 2,899 flops, and the flat setup
  margin fell to +0.083 ns (`cdm_top_eco_02`).
- Density was not checked, because the block is not filled. The integration notes give each
  metal layer's share for the chip's fill.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `cdm_pkg.sv` holds the sizes and the bin count |
| `model/` | the untimed reference model used by both benches |
| `tb/` | the top bench, the partition bench, the four-state run and the scan shift benches |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | one Tcl script per layout stage, and the make rules of each level and of the own checks |
| `tools/` | every call of the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/`, `designs/` | sign-off configuration of each level at each bin count, and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | layout pictures, the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks: floorplan rules, scan chains, flat timing, IR sum |

## Building and testing

The test command is `.ci/run`, which runs every step of `make ci` in order: the sign-off command's
lock, design, bench, mutant and coverage checks on both levels of the derivative; the lock, design
and bench checks of both levels at two bins (the base product's configurations) and at one bin
(`signoff/cdm_voter_1bin.toml`, `signoff/cdm_top_1bin.toml`); the proof of the sources at two bins
against release 1.1's RTL with the same mends; `make mutant-proofs`, which proves three of the
derivative top's four surviving mutants equal from reset (the bounded proof of the fourth, `make
mutant-reset-proof`, takes about two hours and stays out of CI); the derivative's partition flow
through global placement, equivalence
of its netlist with the RTL, a scan shift through both of its chains, the early sign-off of both
levels, the floorplan check, the four-state run of the top, and the BIST fault bench on the RTL.

`make signoff` builds both levels of the derivative from the RTL to GDS under
`build/cdm_voter_3bin` and `build/cdm_top_3bin`, runs the whole sign-off on the partition and then
on the top, and then the project's own scan, flat timing, IR and BIST fault checks (`make
checks`). `make
check-flat-timing-routed` judges the top's clock on the flow's parasitics right after its clock
trim, before the routed repair, so its setup lines fail there by design. At eight threads (`make
signoff THREADS=8`) release 2.0's run took 2 minutes for the partition's flow, 14 for its
sign-off, 6 for the top's flow, 38 for its sign-off and 3 for the own checks, 62 minutes in all
(`make_signoff_06_release_2_0`).
`make handoff` collects for each level, under `build/handoff_3bin/`, the routed database
and DEF, the GDS, the LEF abstract, Liberty and SPEF for the slow, typical and fast corners, the
final netlist, the SDC of each mode, timing reports by level and flat in both modes, the IR maps,
the scan description and a manifest with checksums. `make bist-faults` runs the BIST fault bench
on the RTL, and `make line-equivalence` the proof against release 1.1. The base product's
releases are built from their commits, as the section Releases says.

The project needs the installed `signoff` command, the tools named in `tools/README.rst`,
OpenROAD and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`.
