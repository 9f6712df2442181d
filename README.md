# Fredericia-CDM

Fredericia-CDM is the crater detector and matcher of a lunar lander's navigation processor. It
takes an edge-filtered image at one pixel per cycle, votes for crater centers over eight radius
bins, keeps the best radius for each center, and matches triangles of neighboring craters
against a catalog loaded by firmware. It is built in IHP SG13G2 for a 115 MHz pixel clock as the
top level `cdm_top` with four instances of the hardened partition `cdm_voter`.

<img src="runs/cdm_top_routed.png" width="480" alt="cdm_top after detailed routing">

The design is not signed off. Both levels are routed to GDS, and the RTL is frozen at commit
5169020. Each level's whole sign-off run gives SIGNOFF OPEN, with every check passed but the
mutant score, and at the top also the level check that waits on the partition's run. The
project's own flat timing, scan shift and IR sum checks pass. Every miss stands in
`signoff/pending` and in the table below.

## Targets and results

Figures from the sign-off command name its run record under `runs/`; `runs/runs.rst` lists every
run. The partition's run `cdm_voter_07_sram_clock_lead` was made at commit 0554d15 and the top's
run `cdm_top_07_views_with_wires` at cbfa854, with the project's own checks on the same databases.
`make signoff` from a clean checkout of 42b56e3 reproduced every figure of both runs
(`make_signoff_01_clean_checkout`).

| Target | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Votes per active pixel cycle, power virus | 8 | 8 | cbfa854, `cdm_top_07_views_with_wires` (bench `+test=workload`) |
| Setup, all modes and corners, `cdm_voter` | slack >= 0 | +1.224 ns | 0554d15, `cdm_voter_07_sram_clock_lead` |
| Hold, all modes and corners, `cdm_voter` | slack >= 0 | +0.056 ns | 0554d15, `cdm_voter_07_sram_clock_lead` |
| Whole sign-off, `cdm_voter` | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass, mutants open | 0554d15, `cdm_voter_07_sram_clock_lead` |
| Setup, all modes and corners, `cdm_top` (partition by its views) | slack >= 0 | +0.119 ns | cbfa854, `cdm_top_07_views_with_wires` |
| Hold, all modes and corners, `cdm_top` (partition by its views) | slack >= 0 | +0.014 ns | cbfa854, `cdm_top_07_views_with_wires` |
| Slew, capacitance, fanout, `cdm_top` | Liberty's limits | met | cbfa854, `cdm_top_07_views_with_wires` |
| Whole sign-off, `cdm_top` | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, mutants and levels open | cbfa854, `cdm_top_07_views_with_wires` |
| Setup and hold, flat across the levels | slack >= 0 | setup +0.194 ns, hold +0.014 ns | cbfa854, `cdm_top_07_views_with_wires` |
| Pixel-clock insertion delay, flat | <= 5.1 ns | 2.72 ns | cbfa854, `cdm_top_07_views_with_wires` |
| Pixel-clock skew, flat, registers and SRAM clock pins | <= 0.7 ns | 0.585 ns | cbfa854, `cdm_top_07_views_with_wires` |
| Static IR drop, top grid | <= 0.7% | 0.700% (8.40 mV) at the measured power | cbfa854, `cdm_top_07_views_with_wires` |
| Static IR drop, partition, fed where the top's straps cross its pins | <= 0.9% | 0.033% | 0554d15, `cdm_voter_07_sram_clock_lead` |
| IR drop summed over the levels at 1.25 x power | <= 24 mV | 10.99 mV (u_voter3, VSS) | cbfa854, `cdm_top_07_views_with_wires` |
| Memory BIST on every SRAM, final netlist | pass | passes, from random starts and all ones | cbfa854, `cdm_top_07_views_with_wires` |
| Scan shift through every chain, final netlists | pass | 2 chains in the partition, 11 at the top | cbfa854, `cdm_top_07_views_with_wires` |
| Coverage, lines and branches | 90% | partition 98.7% and 98.1%, top 98.9% and 97.8% | both runs 07 |
| Mutants, `cdm_voter` | 26 of 30 and 14 of 20 | 24 of 30 (miss), 19 of 20 | 0554d15, `cdm_voter_07_sram_clock_lead` |
| Mutants, `cdm_top` | 26 of 30 and 14 of 20 | 25 of 30 (miss), 17 of 20 | cbfa854, `cdm_top_07_views_with_wires` |
| Power, power-virus workload | | partition 19.08 mW, top with four partitions 112.7 mW | both runs 07 |
| Retire pass | <= 128 cycles | 77 to 82 cycles | 0554d15, `cdm_voter_07_sram_clock_lead` (partition bench) |
| Matcher, full list of 256 | | 16,869 cycles measured, 16,922 worst case | cbfa854, `cdm_top_07_views_with_wires` (bench `+test=list_match`) |
| Catalog match rate | | 18 to 37% over three seeds (open findings L1 and L2) | b80abf7, top bench `+test=catalog` |
| Cells at synthesis, `cdm_voter` | 16,000 estimated | 8,810 | 0554d15, `cdm_voter_07_sram_clock_lead` |
| Cells at synthesis, `cdm_top` own logic | 14,000 estimated | 25,879 | cbfa854, `cdm_top_07_views_with_wires` |

## Open items

- Both benches miss the mutant bar of 26 of 30 over all modules (partition 24, top 25). Each
  survivor was traced: lost resets of registers that reload from reset-held logic while the clock
  runs in reset, a merger condition that only alters a flag of an empty entry, and BIST write
  enables stuck high, which only a faulty memory shows. None changes a port under any stimulus
  that the Interface allows. The top's level check fails with the partition's run.
- The catalog match rate is low, and a dense catalog loses about a tenth of its triangles to full
  probe runs (design review, findings L1 and L2). A proposed key change was reviewed and not taken,
  so the matcher is unchanged in the frozen RTL.
- The top's setup and hold margins at sign-off are thin (+0.119 ns and +0.014 ns), and its own IR
  drop sits at the limit of its 0.7% share.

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
command's lock, design, bench, mutant and coverage checks on both levels, the partition flow through
global placement, equivalence of its netlist with the RTL, a scan shift through both of its
chains, the early sign-off of both levels, the floorplan check and the four-state run of the
top. `make signoff` builds each level from the RTL to GDS, runs the whole sign-off on the
partition and then on the top, and then the project's own scan, flat timing and IR checks.
`make handoff` collects for each level, under `build/handoff/`, the GDS, the LEF abstract, Liberty
and SPEF for the slow, typical and fast corners, the final netlist and the SDC of each mode.

The project needs the installed `signoff` command, the tools named in `tools/README.rst`,
OpenROAD and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`.
