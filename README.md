# Fredericia-CDM

Fredericia-CDM is the crater detector and matcher of a lunar lander's navigation processor. It
takes an edge-filtered image at one pixel per cycle, votes for crater centers over eight radius
bins, keeps the best radius for each center, and matches triangles of neighboring craters
against a catalog loaded by firmware. It is built in IHP SG13G2 for a 115 MHz pixel clock as the
top level `cdm_top` with four instances of the hardened partition `cdm_voter`.

<img src="runs/cdm_top_routed.png" width="480" alt="cdm_top after detailed routing">

The design is not signed off. Both levels are routed to GDS, and the RTL is frozen at commit
5169020. The partition's whole sign-off run gives SIGNOFF PASS. The top's gives SIGNOFF OPEN,
with every check passed but the mutant score of its bench, 25 of 30 against a bar of 26. The
sign-off command could not decide its five survivors on a design of this size. `make
mutant-proofs` proves four of them equal from reset on the regions that mask them, and the fifth
is argued, so the item stands in `signoff/pending` as a fault of the command. The project's own
scan, flat timing, IR sum and BIST fault checks pass, and the top's GDS is clean under the kit's
extra DRC rules. Every miss stands in `signoff/pending` and in the table below.

Release 1.0.1 is commit 5d0af08. It differs from release 1.0 (commit dfaeca6) in the top's clock
tree and timing repair, which cut the flat skew from 0.638 ns to 0.556 ns, and in the proofs of the
surviving mutants that `make signoff` now runs after the top's sign-off. From a clean clone of it,
with an empty build folder, `make signoff` rebuilt both levels to the same DEF as runs 08 and 09 in
78 minutes, and `make handoff` collected the hand-off views (`make_signoff_03_release_1_0_1`).
Release 1.0 (`make_signoff_02_release`) stays buildable from its own commit. Neither release is
signed off, for the reason above.

Release 1.1 is commit 3088d4e. It brings the matcher rules of the specification's section Matcher
rules of release 1.1 as an ECO on release 1.0.1's routed top. Its RTL, reference model and
testbench are the patches of `eco/`, applied by `make eco-sources` to a copy of release 1.0.1's
sources, which stay as they are. The worst bench field now matches 68.8% of its craters, against
25.0% under release 1.0's rules on the same fields (`cdm_top_eco_function_01`). From a clean clone
of it, with an empty build folder, `make signoff` rebuilt release 1.0.1 to the same DEF as runs 08
and 09, applied the ECO to the same DEF as `cdm_top_eco_02`, and ran the partition's, the top's and the ECO's
sign-off, the proofs of both tops' surviving mutants and the own checks on both tops in 192
minutes; `make handoff` then collected both hand-offs (`make_signoff_04_release_1_1`). The ECO's
sign-off gives SIGNOFF OPEN, with every check passed but the same mutant score that the command
cannot decide, so `signoff run --release` passes on the partition and fails on the ECO on that
item alone. Its GDS passes the kit's extra DRC rules. Release 1.1 is therefore not signed off
either. Firmware written for release 1.0's catalog must change for release 1.1 (integration notes,
section Release 1.1). Releases 1.0 and 1.0.1 stay buildable from their own commits, and `make
signoff` at release 1.1 rebuilds release 1.0.1 first.

## Targets and results

Figures from the sign-off command name its run record under `runs/`; `runs/runs.rst` lists every
run. The partition's run `cdm_voter_08_stopped_clock_resets` was made at commit 1116b07 and the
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

- The top bench catches 25 of 30 mutants over all modules, one short of the bar. The sign-off
  command's proof left its five survivors undecided. `make mutant-proofs` proves survivors 5, 6,
  8 and 15 equal from reset on the regions that mask them (`mutant_proofs_01`). Survivor 15 is
  proved with scan mode off, and survivor 24, in the partition's reset synchronizer, is argued
  and not proved. The row in `signoff/pending` therefore starts with `tool:`, and the release
  bars, which allow no open item, fail on the top.
- The catalog match rate is low, and a dense catalog loses about a tenth of its triangles to full
  probe runs (design review, findings L1 and L2). These are known limitations of releases 1.0 and
  1.0.1, which release 1.1 addresses.
- Release 1.1 is not signed off. Its bench catches 25 of 30 mutants, with the same five
  survivors as release 1.0.1, tried again with the command at 1.6d in the release run (3,098 s)
  with the same result; `signoff run --release` on the ECO therefore fails on that item alone
  (`make_signoff_04_release_1_1`). The window of release 1.1 does not hold the full error bound
  of the codes (design review, finding M2), and a worst-case catalog can overrun frames sent back
  to back.
- The ECO moved 250 of the release's cells and rerouted 3,543 of its nets (listed under the frozen
  check's exceptions), chain 9 grew to 2,899 flops, and the flat setup margin fell to +0.083 ns (`cdm_top_eco_02`).
  `flow/eco/scan.tcl` repeats an eight-line chain check of `flow/top/gpl.tcl`, which stays as
  released so that release 1.0.1's layout rebuilds as it was.
- Density was not checked, because the block is not filled. The integration notes give each
  metal layer's share for the chip's fill.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `cdm_pkg.sv` holds the sizes |
| `model/` | the untimed reference model used by both benches |
| `tb/` | the top bench, the partition bench, the four-state run and the scan shift benches |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | one Tcl script per layout stage, and the make rules of each level and of the own checks |
| `tools/` | every call of the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/`, `designs/` | sign-off configuration of each level and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | layout pictures, the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks: floorplan rules, scan chains, flat timing, IR sum |

## Building and testing

The test command is `.ci/run`, which runs every step of `make ci` in order: the sign-off command's
lock, design, bench, mutant and coverage checks on both levels and on the top of release 1.1 (the
sources with the patches of `eco/` applied, `make eco-sources`), the partition flow through global
placement, equivalence of its netlist with the RTL, a scan shift through both of its chains, the
early sign-off of both levels, the floorplan check and the four-state run of the top, and the BIST
fault bench on the RTL. `make signoff` builds each level from the RTL to GDS, runs the whole sign-
off on the partition and then on the top, the proofs of the top's surviving mutants (`make
mutant-proofs`), and then the project's own scan, flat timing and IR checks. `make
top-extra-rules` runs the kit's extra DRC rules on the top's GDS, which take about an hour and stay
out of both. `make handoff` collects for each level, under `build/handoff/`, the routed database and DEF,
the GDS, the LEF abstract, Liberty and SPEF for the slow, typical and fast corners, the final
netlist, the SDC of each mode, timing reports by level and flat in both modes, the IR maps as values
and pictures with the drop per partition and the current of each tap, each metal layer's share of
the top's die, the scan description, and a manifest with checksums. `make bist-faults` and `make checks` run the BIST fault bench on the RTL
and on the routed netlists. For release 1.1, `make eco` runs the ECO's stages from the patched
sources to the GDS, with two repair rounds on the sign-off command's own parasitics at the end,
`make eco-signoff` its whole sign-off, `make eco-mutant-proofs` the proofs of its surviving
mutants, `make eco-checks` the own checks on its database, `make eco-extra-rules` the kit's extra
DRC rules on its GDS, and `make eco-compare` the catalog fields of its bench under release 1.0's
rules. `make signoff` runs these, but the extra rules, after release 1.0.1's. `make handoff` also
collects release 1.1's files under `build/handoff_eco/` (`make handoff-eco`).

The project needs the installed `signoff` command, the tools named in `tools/README.rst`,
OpenROAD and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`.
