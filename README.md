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
project's own scan, flat timing, IR sum and BIST fault checks pass. Every miss stands in
`signoff/pending` and in the table below.

Release 1.0 is commit dfaeca6. From a clean clone of it, with an empty build
folder, `make signoff` rebuilt both levels and reproduced every figure of runs 08 in 67 minutes
(`make_signoff_02_release`), and `make handoff` collected the hand-off views. The release is
not signed off, for the reason above.

## Targets and results

Figures from the sign-off command name its run record under `runs/`; `runs/runs.rst` lists every
run. The partition's run `cdm_voter_08_stopped_clock_resets` was made at commit 1116b07 and the
top's run `cdm_top_08_wide_topmetal2` at 1166589, with the project's own checks on the same
databases. The release run `make_signoff_02_release` at dfaeca6 gave the same figures.

| Target | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Votes per active pixel cycle, power virus | 8 | 8 | 1166589, `cdm_top_08_wide_topmetal2` (bench `+test=workload`) |
| Setup, all modes and corners, `cdm_voter` | slack >= 0 | +1.224 ns | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Hold, all modes and corners, `cdm_voter` | slack >= 0 | +0.056 ns | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Whole sign-off, `cdm_voter` | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Setup, all modes and corners, `cdm_top` (partition by its views, estimate) | slack >= 0 | +0.331 ns | 1166589, `cdm_top_08_wide_topmetal2` |
| Hold, all modes and corners, `cdm_top` (partition by its views, estimate) | slack >= 0 | +0.041 ns | 1166589, `cdm_top_08_wide_topmetal2` |
| Slew, capacitance, fanout, `cdm_top` | Liberty's limits | met | 1166589, `cdm_top_08_wide_topmetal2` |
| Whole sign-off, `cdm_top` | SIGNOFF PASS | SIGNOFF OPEN, 30 checks pass, mutants open | 1166589, `cdm_top_08_wide_topmetal2` |
| Setup and hold, flat across the levels | slack >= 0 | setup +0.270 ns, hold +0.041 ns | 1166589, `cdm_top_08_wide_topmetal2` |
| Pixel-clock insertion delay, flat | <= 5.1 ns | 2.80 ns | 1166589, `cdm_top_08_wide_topmetal2` |
| Pixel-clock skew, flat, registers and SRAM clock pins | <= 0.7 ns | 0.638 ns | 1166589, `cdm_top_08_wide_topmetal2` |
| Static IR drop, top grid | <= 0.7% | 0.500% (6.00 mV) at the measured power | 1166589, `cdm_top_08_wide_topmetal2` |
| Static IR drop, partition, fed where the top's straps cross its pins | <= 0.9% | 0.033% | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| IR drop summed over the levels at 1.25 x power | <= 24 mV | 8.00 mV (u_voter3, VSS) | 1166589, `cdm_top_08_wide_topmetal2` |
| Memory BIST on every SRAM, final netlist | pass | passes, from random starts and all ones | 1166589, `cdm_top_08_wide_topmetal2` |
| BIST names a faulty SRAM, final netlists, one stuck-at fault per SRAM | 16 of 16 | 16 of 16, fault-free run passes | 1166589, `make checks` |
| BIST names a faulty SRAM, RTL, four fault kinds per SRAM | 64 of 64 | 64 of 64 | CI, `make bist-faults` |
| Scan shift through every chain, final netlists | pass | 2 chains in the partition, 11 at the top | 1166589, `cdm_top_08_wide_topmetal2` |
| Own checks seen to fail on planted faults | every check | 9 of 9 faults caught | both runs 08 (sign-off `faults`) |
| Coverage, lines and branches | 90% | partition 98.7% and 98.1%, top 98.9% and 98.1% | both runs 08 |
| Mutants, `cdm_voter` | 26 of 30 and 14 of 20 | 27 of 30, 19 of 20 | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Mutants, `cdm_top` | 26 of 30 and 14 of 20 | 25 of 30 (miss), 17 of 20 | 1166589, `cdm_top_08_wide_topmetal2` |
| Power, power-virus workload | | partition 19.08 mW, top with four partitions 112.6 mW | both runs 08 |
| Retire pass | <= 128 cycles | 82 cycles | 1116b07, `cdm_voter_08_stopped_clock_resets` (partition bench) |
| Memory BIST with its clear sweep, from `BIST_START` | | 10,797 cycles (93.9 us) | 1166589, top bench `+test=bist` |
| Matcher, full list of 256 | | 16,869 cycles measured, 16,922 worst case | 1166589, `cdm_top_08_wide_topmetal2` (bench `+test=list_match`) |
| Catalog match rate | | 18 to 37% over three seeds (open findings L1 and L2) | b80abf7, top bench `+test=catalog` |
| Outline, `cdm_voter` | 1,180,000 to 1,300,000 um2 | 1,241,730 um2 | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Outline, `cdm_top` | <= 8,740,000 um2 | 8,321,918 um2 | 1166589, `cdm_top_08_wide_topmetal2` |
| Cells at synthesis, `cdm_voter` | 16,000 estimated | 8,810 | 1116b07, `cdm_voter_08_stopped_clock_resets` |
| Cells at synthesis, `cdm_top` own logic | 14,000 estimated | 25,879 | 1166589, `cdm_top_08_wide_topmetal2` |

## Open items

- The top bench catches 25 of 30 mutants over all modules, one short of the bar. Resets with the
  clocks stopped, outputs checked at each assertion and resets in scan mode caught none of its
  five survivors, and equivalence runs from reset on three of them were inconclusive. Each
  survivor was traced and none changes a port under stimulus the Interface allows
  (`cdm_top_08_wide_topmetal2`). The equivalence runs are not yet a make target. On release 1.0
  `signoff run --release` passes on the partition and fails on the top's mutant score alone.
- The flat pixel-clock skew rose from 0.585 ns to 0.638 ns when the top was rebuilt, within the
  0.7 ns limit. No fix was tried.
- The catalog match rate is low, and a dense catalog loses about a tenth of its triangles to full
  probe runs (design review, findings L1 and L2). These are known limitations of release 1.0.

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
lock, design, bench, mutant and coverage checks on both levels, the partition flow through global
placement, equivalence of its netlist with the RTL, a scan shift through both of its chains, the
early sign-off of both levels, the floorplan check and the four-state run of the top, and the BIST
fault bench on the RTL. `make signoff` builds each level from the RTL to GDS, runs the whole sign-
off on the partition and then on the top, and then the project's own scan, flat timing and IR
checks. `make handoff` collects for each level, under `build/handoff/`, the routed database and DEF,
the GDS, the LEF abstract, Liberty and SPEF for the slow, typical and fast corners, the final
netlist, the SDC of each mode, timing reports by level and flat in both modes, the IR maps as values
and pictures with the drop per partition and the current of each tap, the scan description, and a
manifest with checksums. `make bist-faults` and `make checks` run the BIST fault bench on the RTL
and on the routed netlists.

The project needs the installed `signoff` command, the tools named in `tools/README.rst`,
OpenROAD and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`.
