# Fredericia-CDM

Fredericia-CDM is the crater detector and matcher of a lunar lander's navigation processor. It
takes an edge-filtered image at one pixel per cycle, votes for crater centers over eight radius
bins, keeps the best radius for each center, and matches triangles of neighboring craters
against a catalog loaded by firmware. It is built in IHP SG13G2 for a 115 MHz pixel clock as the
top level `cdm_top` with four instances of the hardened partition `cdm_voter`.

<img src="runs/cdm_top_routed.png" width="480" alt="cdm_top after detailed routing">

The design is not signed off. Both levels are routed to GDS. The partition passes every check
of its whole sign-off run but the mutant score, and the top every check but the mutant score
and the level check that depends on the partition. Flat skew misses its target. Every miss
stands in `signoff/pending` and in the table below.

## Targets and results

Figures from the sign-off command name its run record under `runs/`; `runs/runs.rst` lists every
run.

| Target | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Votes per active pixel cycle, power virus | 8 | 8 | 77c3f85, top bench `+test=workload` |
| Setup, slow corner, `cdm_voter` | slack >= 0 | +1.508 ns | 5169020, `cdm_voter_06_gates_open_in_reset` |
| Hold, all corners, `cdm_voter` | slack >= 0 | +0.064 ns | 5169020, `cdm_voter_06_gates_open_in_reset` |
| Whole sign-off, `cdm_voter` | SIGNOFF PASS | every check passes but mutants (SIGNOFF PASS at 5125963, before the reset fix) | 5169020, `cdm_voter_06_gates_open_in_reset` |
| Setup, slow corner, `cdm_top` (partition by its views) | slack >= 0 | +0.498 ns | 5169020, `cdm_top_06_reset_fix_signoff` |
| Hold, all corners, `cdm_top` (partition by its views) | slack >= 0 | +0.041 ns | 5169020, `cdm_top_06_reset_fix_signoff` |
| Slew, capacitance, fanout, `cdm_top` | Liberty's limits | met | 5169020, `cdm_top_06_reset_fix_signoff` |
| Setup and hold, flat across the levels | slack >= 0 | setup +0.273 ns, hold +0.041 ns | 5169020, `cdm_top_06_reset_fix_signoff` |
| Pixel-clock insertion delay, flat | <= 5.1 ns | 2.89 ns | 5169020, `cdm_top_06_reset_fix_signoff` |
| Pixel-clock skew, flat | <= 0.7 ns | 1.376 ns over registers and SRAM clock pins (miss) | 5169020, `cdm_top_06_reset_fix_signoff` |
| Static IR drop, top grid | <= 0.7% | 0.698% at the measured power | 5169020, `cdm_top_06_reset_fix_signoff` |
| Static IR drop, partition | <= 0.9% | 0.037%, fed over all its TopMetal1 pins | 5169020, `cdm_voter_06_gates_open_in_reset` |
| IR drop summed over the levels at 1.25 x power | <= 24 mV | 10.93 mV (u_voter3, VSS) | 5169020, `cdm_top_06_reset_fix_signoff` |
| Memory BIST on every SRAM, final netlist | pass | passes, from random starts and all ones | 5169020, `cdm_top_06_reset_fix_signoff` |
| Mutants, `cdm_voter` | 85% and 70% | 24 of 30 (miss), 18 of 20 | 5169020, `cdm_voter_06_gates_open_in_reset` |
| Mutants, `cdm_top` | 85% and 70% | 25 of 30 (miss), 17 of 20 | 5169020, `cdm_top_06_reset_fix_signoff` |
| Retire pass | <= 128 cycles | 74 to 82 cycles | 3f6cf23, partition bench |
| Matcher, full list of 256 | | 16,869 cycles measured, 16,922 worst case | 77c3f85, top bench `+test=list_match` |
| Catalog match rate | | 18 to 37% over three seeds (open finding L1) | b80abf7, top bench `+test=catalog` |
| Cells at synthesis, `cdm_voter` | 16,000 planned | 8,857 | 005d7a5 |
| Cells at synthesis, `cdm_top` own logic | 14,000 planned | 25,886 | 5169020, `cdm_top_06_reset_fix_signoff` |

## Open items

- Both benches miss the mutant bar of 26 of 30 over all modules (partition 24, top 25). The
  survivors are lost resets of registers that the clock loads during the minimum reset, and
  BIST write enables that only a faulty memory shows; none changes a port. The top's levels
  check fails with the partition's run.
- The flat pixel-clock skew is 1.376 ns against 0.7 ns, because the partition clocks its SRAMs
  about 0.8 ns ahead of its registers.
- The catalog match rate is low (design review, finding L1); the fix changes the matcher's key.
- The partition's own IR drop is computed with every TopMetal1 pin as a source, not only where
  the top's TopMetal2 straps cross them.
- The RTL is not frozen.
- The locked planned sizes (32,000 and 28,000 cells) are twice the estimates of the
  Requirements; this is listed in `signoff/pending`.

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

The test command is `.ci/run`, which runs every step of `make ci` in order: the sign-off
command's lock, design, bench and mutant checks on both levels, the partition flow through
global placement, equivalence of its netlist with the RTL, a scan shift through both of its
chains, the early sign-off of both levels, the floorplan check and the four-state run of the
top. `make signoff` builds each level from the RTL to GDS, runs the whole sign-off on the
partition and then on the top, and then the project's own scan, flat timing and IR checks.

The project needs the installed `signoff` command, the tools named in `tools/README.rst`,
OpenROAD and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`.
