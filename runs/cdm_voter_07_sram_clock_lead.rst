SRAM clock lead and views timed on their wires
==============================================

The flat timing run of the top found a pixel-clock skew of 1.376 ns against 0.7 ns. The partition
clocked its SRAMs from a branch of its own that starts at the clock pin, and that branch ran about
1 ns ahead of the register tree (run 02 chose it for hold at the SRAM inputs). Flat, the SRAMs of
``u_voter2`` arrived at 1.51 ns and the partitions' registers at 2.55 to 2.89 ns.

The clock tree stage now puts delay cells ahead of the branch's root until the SRAMs lead the
earliest register by about 0.3 ns on estimated wires. One ``sg13g2_dlygate4sd3_1`` was enough:

.. code-block:: text

   SRAM clock lead 0.974 ns over the earliest register at 1.511 ns, 0 delay cells
   SRAM clock lead 0.239 ns over the earliest register at 1.478 ns, 1 delay cells

Hold repair at the tree then needed 7 buffers, since the SRAMs' 0.97 ns hold time at the slow
corner is mostly covered by the flops' clock-to-output and the lead.

Reading the routed partition for its views showed a second fault. The view writer extracted the
wires but never read them back, so the views were timed without them. Their clock tree path was
1.05 ns where the registers arrive at 1.43 ns, and the top balanced the partitions about 0.45 ns late.
The partition's final report had the same fault. Both now read the written parasitics. The views'
clock tree paths at the smallest slew moved as follows:

.. list-table::
   :header-rows: 1

   * - Clock tree path, slow corner
     - Before
     - After
   * - minimum, to the SRAMs
     - 0.17 ns
     - 1.01 ns
   * - maximum, to the registers
     - 1.05 ns
     - 1.43 ns

The whole sign-off run, with ``--record``, gives SIGNOFF OPEN, with the mutant score as the only
miss. The IR run now feeds the partition at the 324 points per rail where the top's TopMetal2 straps
reach its TopMetal1 pins, in place of every pin.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 457 s
   PASS  ir           2 of 2 items passed, 938 s
           note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 324 points of power.sources
   PASS  gatesim      14 of 14 items passed, 979 s
   PASS  drc          3 of 3 items passed, 1040 s
   OPEN  mutants      1 of 2 items passed, 1108 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN cdm_voter (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - setup slack, worst of modes and corners
     - +1.508 ns
     - +1.224 ns
   * - hold slack, worst of modes and corners
     - +0.064 ns
     - +0.056 ns
   * - clock latency, skew, port skew (slow)
     - 1.50 ns, 168 ps, 108 ps
     - 1.45 ns, 168 ps, 118 ps
   * - IR drop, power
     - 0.037% over every pin, 19.0 mW
     - 0.033% at the strap crossings, 19.08 mW
   * - cells placed, utilization
     - 54.7%
     - 12,886, 55.1%
   * - mutants, all and control
     - 24 of 30, 18 of 20
     - 24 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.7%, 98.1%
     - 98.7%, 98.1%

The worst setup path is now the scan enable input, with its 5 ns budget, into the retire registers.
The cause of the 0.28 ns fall against run 06 was not traced. The flat skew with this partition is in
``cdm_top_07_views_with_wires``.
