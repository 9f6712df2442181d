Partition clock latency in the top's tree
=========================================

Run 08 left the flat pixel-clock skew at 0.638 ns, within the 0.7 ns limit but 53 ps above run 07.
A scratch flat timing session on run 08's sign-off netlists and parasitics, which lists the clock
arrivals by unit, gives these at the slow corner:

.. code-block:: text

   arrival u_merger                  1575 pins, mean 2.739, from 2.691 to 2.799
   arrival u_matcher                 2590 pins, mean 2.708, from 2.632 to 2.778
   arrival u_voter0/reg              3622 pins, mean 2.531, from 2.478 to 2.655
   arrival u_voter0/sram                5 pins, mean 2.175, from 2.161 to 2.193
   arrival u_voter3/reg              3622 pins, mean 2.622, from 2.569 to 2.746
   arrival u_voter3/sram                5 pins, mean 2.266, from 2.252 to 2.284
   partition pin u_voter0 1.042
   partition pin u_voter3 1.134

Inside the partition the SRAM clock pins lead its registers by 0.36 ns, by design
(``cdm_voter_07_sram_clock_lead``), so the partition alone spans 0.49 ns from its first SRAM pin
to its last register. The tree builder balances the top's registers against the partition's
registers, whose insertion it takes from the clock tree path of the view. It placed the top's
registers 0.15 to 0.2 ns after the partitions' registers, and the flat skew then ran from
``u_voter0``'s SRAMs at 2.161 ns to the merger's registers at 2.799 ns. From run 07 to run 08 the
earliest SRAM pin moved by 22 ps and the latest top register by 75 ps, when the tree was rebuilt on
the new placement. Run 07's arrivals by unit were not kept.

The layout after placement was rebuilt in a scratch folder with each change, and timed flat with
the partition's sign-off netlist and parasitics and the top extracted with the kit's rules and via
resistances that sign-off uses. These scratch scripts are not part of the project. The base case
gave 0.639 ns, against 0.638 ns at sign-off.

.. list-table::
   :header-rows: 1

   * - Change from run 08
     - Flat skew
     - Top setup, hold (sign-off, by level)
   * - clock wires estimated on Metal5 for the tree
     - 0.639 ns, tree unchanged
     - not run
   * - 0.15 ns of latency on each partition clock pin
     - 0.563 ns
     - +0.266 ns, +0.048 ns
   * - 0.22 ns of latency
     - 0.555 ns
     - +0.563 ns, +0.005 ns
   * - 0.15 ns of latency, setup margin of 0.4 ns at global route
     - 0.570 ns
     - +0.459 ns, +0.055 ns
   * - 0.22 ns of latency, setup margin of 0.4 ns at global route
     - 0.547 ns
     - +0.589 ns, -0.003 ns

Estimating the clock wires on Metal5 left the tree as it was. A latency on a partition clock pin, built
by the tree with ``-latency_as_skew`` and then removed, moves the partitions after the top's
registers, which then fall inside the partitions' own spread. The skew is then the partition's
0.49 ns plus the spread between the four partitions' clock pins, 70 to 80 ps. The worst setup
path of the run with 0.15 ns alone ran from a frame control register over a chain of eight small
buffers to ``u_voter1``, so repair at global route now works to a margin of 0.4 ns. The latency
of 0.22 ns left hold at 3 to 5 ps, on the address of a top SRAM, and was not taken.

The top was built from its placement at commit 52c455f with ``make top-signoff THREADS=8``,
which repeated the scratch run with four threads exactly, and ``make checks`` on the same
databases.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1747 s
   OPEN  mutants      1 of 2 items passed, 2509 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  faults       7 of 7 items passed, 310 s
   SIGNOFF OPEN cdm_top (not signed off): 31 passed; open: mutants; not applicable: frozen, rebuilt
   pass: setup func slow_1p08V_125C: worst slack 0.458 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.055 ns, total negative 0.000 ns
   pass: clk_pix skew 0.556 ns from u_voter3/g_bin[0].u_accumulate.u_memory.u_macro/A_CLK to u_voter1/u_bist.table_data[17]$_DFF_PP0_/CLK, func slow_1p08V_125C (limit 0.7 ns)
   pass: u_voter3 VSS: 6.02 mV at its pins + 0.40 mV inside = 6.42 mV at the measured power, 8.02 mV at 1.25 times it (limit 24 mV)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - setup and hold slack, top by level
     - +0.331 ns, +0.041 ns
     - +0.459 ns, +0.055 ns
   * - setup and hold slack, flat
     - +0.270 ns, +0.041 ns
     - +0.458 ns, +0.055 ns
   * - pixel-clock insertion and skew, flat
     - 2.799 ns, 0.638 ns
     - 2.783 ns, 0.556 ns
   * - IR drop of the top's grid, worst rail
     - 0.500%
     - 0.502%
   * - IR sum at 1.25 times the power, worst instance
     - 8.00 mV (``u_voter3``, VSS)
     - 8.02 mV (``u_voter3``, VSS)
   * - power under the virus
     - 112.6 mW
     - 113.6 mW
   * - cell area
     - 617,881 um2
     - 621,840 um2
   * - mutants, all modules and control
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20

The drop and power rose by 0.4% and 0.9% with the added buffers and the later partition trees.
The skew margin to the limit is 0.144 ns, and to run 07's figure 29 ps.
