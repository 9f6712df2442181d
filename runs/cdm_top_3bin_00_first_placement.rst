First placement of the twelve-bin top
=====================================

The top's own logic at ``CDM_BINS=3`` synthesized to 27,884 cells, 26,464 of them without buffers and
ties, with 6,065 registers and 490,875 um2 of cells, against the 14,000 of the plan and the base top's
25,879. The RTL changed during the run, and at commit 81cff7e it gave 28,017 cells, 26,539 without
buffers and ties, and the same registers; the figures below the table are from that state. The outline
follows from the placed partition of 1,635.36 x 1,099.98 um: die 3,931.68 x 2,808.54 um (11.04 mm2),
core 3,908.64 x 2,785.86 um, margins of 280 um, a west strip of 507.84 um and an east strip of 100 um.
The partitions stand at x = 519.36 and 2,184.48 um and y = 291.06 and 1,417.50 um, with channels of
29.76 um and 26.46 um.

The first placement missed setup by 2.0 ns in the merger, which compares the twelve bins of a column in
one cycle. The placer had split its tree between the two margins, so that the worst path crossed the die
three times through the vertical channel, about 1.1 ns each:

.. code-block:: text

   u_partition_receive.ret_data_q[111] (north margin) -> ... rebuffer5626 (x 2208, y 2551)
     -> rebuffer9635 (y 276) ... -> rebuffer6237 (y 249) -> rebuffer6238 (y 2529) ...
     -> rebuffer6343 (y 2529) -> remap15876 (y 276) -> u_merger.step_even[5]
   -2.023   slack (VIOLATED)

The registers that take the partitions' results and the merger, with the logic that feeds its
registers, are now kept in a region of the south margin under the west partitions. The north pair's
results then cross the die once, between a partition's output register and the top's receive register,
inside the 5 ns that the port budget leaves the top. After the clock tree the vote counters, which add
twelve strobes, missed by 0.90 ns in the same way, and joined that region. Cells outside a region are
kept out of it, so a band of 30 um along the partitions' pins stays outside for the buffers there.

The worst path was then the chain output of ``u_voter2`` to ``scan_out[4]`` on the north edge, whose
nominal functional budget is 4.2 ns. The partition's port buffer drove 0.14 pF to a repair buffer
760 um away. Each partition chain output now takes a buffer just outside the partition beside its pin,
left untouched by repair.

.. list-table::
   :header-rows: 1

   * - Change
     - Setup, detailed placement
     - Setup, clock tree
   * - first placement
     - -2.023 ns (merger)
     - not run
   * - merger region
     - -0.175 ns (``scan_out[4]``)
     - not run
   * - buffers at the partitions' chain outputs, band along the pins
     - +0.834 ns
     - -0.903 ns (vote counters)
   * - vote counters in the region
     - +0.916 ns
     - +0.741 ns, hold +0.101 ns
   * - the same, RTL of 81cff7e
     - +0.680 ns
     - +0.761 ns, hold +0.100 ns

The top's TopMetal1 straps in the margins and the west strip are widened from 6 to 12 um, away from the
other rail of their pair, while the channel and east strip keep 6 um. With the partitions' power alone
the worst drop of the top's grid fell from 6.97 to 5.92 mV on VSS.

Flat timing and skew on both levels' clock tree stage, with wires estimated from the placement (partition
views now carry their clock tree once it is built):

.. code-block:: text

   pass: setup func slow_1p08V_125C: worst slack 0.847 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.090 ns, total negative 0.000 ns
   pass: setup shift slow_1p08V_125C: worst slack 1.133 ns, total negative 0.000 ns
   pass: clk_pix insertion delay 3.943 ns at u_voter2/g_bin[2].u_retire.stored_upper[734]$_DFF_P_/CLK
   pass: clk_pix skew 0.604 ns from u_voter1/g_bin[1].u_accumulate.u_memory.u_macro/A_CLK to
         u_voter2/g_bin[2].u_retire.stored_upper[734]$_DFF_P_/CLK (limit 0.7 ns)

On the earlier RTL the same run gave an insertion delay of 3.218 ns and a skew of 0.562 ns. The top's
registers then arrived at 3.02 ns on average and now at 3.72 ns, so the tree moves by 0.7 ns between
two placements of nearly the same netlist, and the skew keeps 0.10 ns of its limit.

Static drop at placement under the virus's activity from the testbench's workload on the placed netlists
(typical corner, 12 votes per cycle): the partition 23.3 mW with its clock tree and the top's own logic
35.1 mW, 128 mW in all. Summed at each partition:

.. code-block:: text

   pass: u_voter3 VDD: 5.30 mV at its pins + 0.66 mV inside = 5.96 mV at the measured power, 7.45 mV at 1.25 times it
   pass: u_voter3 VSS: 6.54 mV at its pins + 0.48 mV inside = 7.02 mV at the measured power, 8.78 mV at 1.25 times it (limit 24 mV)
   IR SUM PASS

The top's grid drops 0.54% against its share of 1.0%, and the partition 0.055% against 0.6%. These
figures rest on estimated wires and the SRAMs' typical power, and are estimates. Not run: routing, the
scan shift through the top's chains (11 chains, 8 and 9 of 2,962 and 2,963 flops, 10 of 140), and the
four-state run at twelve bins.
