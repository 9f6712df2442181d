Release 1.1 as an ECO on the routed top of release 1.0.1
=======================================================

Release 1.1 changes the matcher (specification, section Matcher rules of release 1.1). ``make
eco`` builds it on release 1.0.1's final database in ``build/cdm_top``, one script a stage in
``flow/eco/``, each with a checkpoint. The clock tree is not rebuilt. Made at commit 7807002
with ``make eco THREADS=4`` and ``make eco-signoff`` (``--record``), then ``make eco-checks``.

Stages
------

The netlist is flat, so the ECO copies cones, not modules. ``scripts/eco_cones.py`` compares
the two synthesis netlists endpoint by endpoint. An identical structure, buffers aside, keeps an
endpoint. Otherwise 4,096 random patterns are simulated, and what they do not tell apart goes to
a solver. Of 12,377 endpoints, 4,567 differed in structure, 595 were changed by simulation, and
the solver proved 3,887 equal and 85 different, with none undecided. The cones of the 681
changed endpoints were built from 3,006 new cells, reusing 135 nets of the release.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Wall time
   * - synthesis
     - 26,736 cells, 5,790 registers (release 25,887 and 5,645)
     - 9 s
   * - cones
     - 188 registers added, 43 removed, 681 endpoints changed
     - 51 s
   * - edit
     - 3,194 cells added, 2,554 removed (2,511 dead gates and 43 registers)
     - 2 s
   * - place
     - new cells only, every other cell locked; 31 clock leaf drivers added
     - 6 s
   * - scan
     - the 188 added flops stitched into chain 9 by place (2,711 to 2,899 flops), 1,838 um of
       chain wire
     - 3 s
   * - repair
     - on the placement, then on extracted wires of the ECO's routed nets; 1,113 cells added,
       304 resized
     - 261 s
   * - route
     - incremental reroute of 275 nets, one round of repair and 795 nets again; 0 router
       violations, 0 antenna violations
     - 646 s
   * - fix parasitics
     - the sign-off command's parasitics of the routed ECO by corner (``--only parasitics``)
     - 168 s
   * - fix
     - repair on those parasitics, setup -0.310 to +0.151 ns; 235 nets rerouted
     - 257 s
   * - final
     - final database, netlist and parasitics; GDS and picture
     - 9 s and about 2 min

The ECO netlist (``eco.v``, after the edit) and the final netlist both prove equal to release
1.1's RTL, scan held off, from the resets. The same netlist against release 1.0.1's RTL comes out
not equal.

The west strip has no room beside the matcher. The new cells fill its northwest corner (x 300 to
600 um, y 2,000 to 2,300 um), and the rest went to the channel between the SRAM pairs (y about
1,100 to 1,250 um). Each started at the mean of its pins, and legalization moved them 178 um on
average and 796 um at most. Their nets measure 452,331 um by half perimeter as placed.
``runs/cdm_top_eco_routed.png`` marks them.

The first whole sign-off of the flow without the fix stage missed setup by 0.071 ns on two
endpoints of the square root unit. A new gate drove 0.31 pF of wire there, and the command's slow
corner, whose capacitance is the kit's times 1.12, read it 0.4 ns later than the flow's single
extraction. The fix stage repairs on the command's own parasitics for that reason. Added
registers first carried bus brackets in their names without the escape that the release's names
have, so 700 nets read as open in the parasitics and the power run stopped. They are now named as
the release's are.

Sign-off
--------

``make eco-signoff`` at 7807002: SIGNOFF FAIL, 30 checks passed, electrical failed and mutants open (the row for the slew miss was added to ``signoff/pending`` after the run had started). The frozen check passes with the exceptions
that ``scripts/eco_frozen.py`` generates into ``signoff/cdm_top_eco.frozen.toml``: 2,823
placement changes (2,511 gates and 43 registers removed, 19 cells removed by repair, 143 cells
legalized beside new ones, 107 resized) and 262 clock tree changes (188 added and 43 removed
registers, 31 leaf drivers). One limit is missed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 712 s
         fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_memories.u_crater.g_512x32.u_macro/A_DIN[25] 0.3872 ns (at most 0.38)
         fail slew/shift/fast_1p32V_m40C: 1 pins over; worst u_memories.u_crater.g_512x32.u_macro/A_DIN[25] 0.3872 ns (at most 0.38)

The net, ``net14266``, is the release's and no stage changed its pins. The router took it onto a
longer path when the fix stage rerouted 235 nets beside it, and the flow's own extraction showed
no limit missed. The item stands in ``signoff/pending``.

The mutant check caught 25 of 30 and 17 of 20 in control logic, with survivors 6, 7, 9, 15 and 24 as in ``cdm_top_eco_function_01``, and stays open on its ``tool:`` row. Gate-level simulation, power, IR, DRC, LVS, routing, antenna, equivalence, rtl, crossings, goals and the six faults of the own checks passed.

Before and after
----------------

Release 1.0.1 is its own sign-off and checks rerun on this machine at d8be0e7's flow (same DEF
as ``cdm_top_09_partition_clock_latency``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1 ECO
   * - cells at the top (placed, without fill)
     - 34,631
     - 36,248
   * - cell area
     - 621,840 um2
     - 645,083 um2
   * - cells added, removed, resized, moved (fill aside)
     -
     - 4,190, 2,573, 455, 250
   * - nets new, removed, routed differently
     -
     - 4,190, 2,573, 3,540
   * - setup, slow corner, by level
     - +0.459 ns
     - +0.086 ns
   * - hold, fast corner, by level
     - +0.055 ns
     - +0.054 ns
   * - setup and hold, flat, func
     - +0.458 ns, +0.055 ns
     - +0.085 ns, +0.055 ns
   * - setup and hold, flat, shift
     - +2.287 ns, +0.055 ns
     - +2.480 ns, +0.055 ns
   * - pixel-clock insertion, flat
     - 2.783 ns
     - 2.804 ns
   * - pixel-clock skew, flat
     - 0.556 ns
     - 0.579 ns
   * - static IR drop, top grid
     - 0.502% (6.02 mV)
     - 0.503% (6.04 mV)
   * - IR sum at 1.25 x power, worst
     - 8.02 mV (u_voter3 VSS)
     - 8.05 mV (u_voter3 VSS)
   * - power, power-virus workload
     - 113.6 mW
     - 114.8 mW
   * - wire length
     - 3,655,596 um
     - 3,911,657 um

The flat skew grows by 0.023 ns, from the partition's SRAM clock pin to the added register
``u_ratio.quotient[22]`` behind a new leaf driver, and the flat hold margin stays at +0.055 ns.
The flat setup margin falls to +0.085 ns on the ECO's own paths.

Own checks on the ECO's database (``make eco-checks``): cells pass (every flop a scan flop, every
enable on the scan_en tree, no open supply pin); scan shift passes on all 11 chains (20,278
flops); the four-state run on release 1.1's sources passes (0 unknowns); the BIST fault bench on
the final netlist names each of 16 SRAMs (17 cases, 0 missed); flat timing and the IR sum pass
as in the table.

Not done: the release run from a clean checkout, the hand-off views of the ECO, the kit's extra
DRC rules on its GDS, and ``signoff run --release``.
